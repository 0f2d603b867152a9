#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py : placement picture by unit, with regions
# ----------------------------------------------------------------------------
import collections
import json
import re
import struct
import sys
import zlib

from units import REGIONS, attribute_units, top_module

# ============================================================================
# Units and colours
# ============================================================================
BEAMS_LEFT = [f"u_science.g_beam[{beam}]" for beam in range(4)]
BEAMS_RIGHT = [f"u_science.g_beam[{beam}]" for beam in range(4, 8)]

LEGEND = [
    ("u_rx_left",              ["u_rx_left"],        (31, 119, 180)),
    ("u_rx_right",             ["u_rx_right"],       (174, 199, 232)),
    ("u_hist_left",            ["u_hist_left"],      (214, 39, 40)),
    ("u_hist_right",           ["u_hist_right"],     (255, 152, 150)),
    ("g_filter[0]",            ["g_filter[0]"],      (148, 103, 189)),
    ("g_filter[1]",            ["g_filter[1]"],      (197, 176, 213)),
    ("u_science.g_beam[0-3]",  BEAMS_LEFT,           (44, 160, 44)),
    ("u_science.g_beam[4-7]",  BEAMS_RIGHT,          (152, 223, 138)),
    ("u_science.packer",       ["u_science.packer"], (227, 119, 194)),
    ("u_sched",                ["u_sched"],          (255, 127, 14)),
    ("u_table",                ["u_table"],          (255, 187, 120)),
    ("u_track",                ["u_track"],          (140, 86, 75)),
    ("u_terrain",              ["u_terrain"],        (196, 156, 148)),
    ("u_pkt",                  ["u_pkt"],            (247, 182, 210)),
    ("u_ring",                 ["u_ring"],           (188, 189, 34)),
    ("u_regs",                 ["u_regs"],           (219, 219, 141)),
    ("u_cmd",                  ["u_cmd"],            (23, 190, 207)),
    ("u_tx",                   ["u_tx"],             (158, 218, 229)),
    ("u_hk",                   ["u_hk"],             (57, 59, 121)),
    ("u_flash",                ["u_flash"],          (140, 109, 49)),
    ("u_clocks",               ["u_clocks"],         (132, 60, 57)),
]
OTHER = (170, 170, 170)

WHITE = (255, 255, 255)
DEVICE = (242, 242, 242)
INK = (30, 30, 30)

UNIT_LABEL = {unit: label for label, units, _ in LEGEND for unit in units}

# ============================================================================
# Geometry
# ============================================================================
# LFE5U-85F tile grid as nextpnr names it, row 0 at the top
COLUMNS, ROWS = 127, 96
TILE = 6
MARGIN = 10
LEGEND_WIDTH = 250

BEL = re.compile(r"X(\d+)/Y(\d+)/(.+)$")
SLICE = re.compile(r"SLICE([A-D])")

# ============================================================================
# Font
# ============================================================================
# 5 x 7 glyphs with two rows of descender, lower case only
GLYPHS = {
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|####.|#...#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.####|#...#|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.####|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    "_": ".....|.....|.....|.....|.....|.....|#####",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    "-": ".....|.....|.....|#####|.....|.....|.....",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....",
    "[": ".###.|.#...|.#...|.#...|.#...|.#...|.###.",
    "]": ".###.|...#.|...#.|...#.|...#.|...#.|.###.",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    " ": ".....|.....|.....|.....|.....|.....|.....",
}
GLYPH_WIDTH, GLYPH_HEIGHT, LINE = 6, 9, 11


# ============================================================================
# Canvas
# ============================================================================
class Canvas:
    def __init__(self, width, height, background):
        self.width, self.height = width, height
        self.palette = [background]
        self.rows = [bytearray(width) for _ in range(height)]

    def index(self, rgb):
        if rgb not in self.palette:
            self.palette.append(rgb)
        return self.palette.index(rgb)

    def fill(self, x, y, width, height, rgb):
        colour = self.index(rgb)
        x0, x1 = max(x, 0), min(x + width, self.width)
        for row in self.rows[max(y, 0):min(y + height, self.height)]:
            row[x0:x1] = bytes([colour]) * (x1 - x0)

    def outline(self, x, y, width, height, rgb):
        self.fill(x, y, width, 1, rgb)
        self.fill(x, y + height - 1, width, 1, rgb)
        self.fill(x, y, 1, height, rgb)
        self.fill(x + width - 1, y, 1, height, rgb)

    def text(self, x, y, string, rgb):
        colour = self.index(rgb)
        for position, char in enumerate(string.lower()):
            for dy, bits in enumerate(GLYPHS.get(char, GLYPHS[" "]).split("|")):
                row = self.rows[y + dy]
                for dx, bit in enumerate(bits):
                    if bit == "#":
                        row[x + position * GLYPH_WIDTH + dx] = colour

    def write(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        palette = b"".join(bytes(rgb) for rgb in self.palette)
        with open(path, "wb") as f:
            f.write(b"\x89PNG\r\n\x1a\n")
            f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            f.write(chunk(b"PLTE", palette))
            f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            f.write(chunk(b"IEND", b""))


# ============================================================================
# Netlist
# ============================================================================
def kind_of(cell_type, site):
    if cell_type in ("DP16KD", "PDPW16KD") or site.startswith("EBR"):
        return "ebr"
    if cell_type in ("MULT18X18D", "ALU54B") or site.startswith(("MULT18", "ALU54")):
        return "dsp"
    if SLICE.match(site):
        return "slice"
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED_JSON OUT_PNG")
    routed, out = sys.argv[1:]
    with open(routed) as f:
        design = json.load(f)
    module = top_module(design)

    # placed cells
    placed = {}
    for name, cell in module.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        found = BEL.match(bel)
        if found is None:
            sys.exit(f"placement_png: unparsed bel '{bel}' of cell {name}")
        x, y, site = int(found.group(1)), int(found.group(2)), found.group(3)
        if not (0 <= x < COLUMNS and 0 <= y < ROWS):
            sys.exit(f"placement_png: bel '{bel}' of cell {name} is off the LFE5U-85F grid")
        placed[name] = (x, y, site, kind_of(cell.get("type", ""), site))
    if not placed:
        sys.exit(f"placement_png: no placed cells (no NEXTPNR_BEL attribute) in {routed}")

    # Packer-made cells carry no synthesized name, so they are attributed by
    # the names of the nets on their pins, like every other cell.
    owner = attribute_units(design, units=list(UNIT_LABEL))
    label_of = {name: UNIT_LABEL[owner[name]] if name in owner else None for name in placed}
    counts = collections.Counter(label_of.values())
    packer_made = [name for name in placed if name.startswith("$")]
    packer_grey = sum(1 for name in packer_made if label_of[name] is None)

    # canvas
    map_width, map_height = COLUMNS * TILE, ROWS * TILE
    legend_rows = len(LEGEND) + 12
    height = max(map_height, legend_rows * LINE) + 2 * MARGIN
    canvas = Canvas(map_width + LEGEND_WIDTH + 3 * MARGIN, height, WHITE)
    left, upper = MARGIN, MARGIN
    colour_of = {label: rgb for label, _, rgb in LEGEND}
    colour_of[None] = OTHER
    canvas.fill(left, upper, map_width, map_height, DEVICE)

    # slices
    slices = collections.defaultdict(list)
    blocks = []
    for name, (x, y, site, kind) in placed.items():
        if kind == "slice":
            slices[(x, y, SLICE.match(site).group(1))].append(label_of[name])
        else:
            blocks.append((kind, x, y, label_of[name]))
    for (x, y, letter), labels in slices.items():
        votes = collections.Counter(labels)
        label = max(votes, key=lambda item: (item is not None, votes[item]))
        number = "ABCD".index(letter)
        canvas.fill(left + x * TILE + 1 + 3 * (number % 2), upper + y * TILE + 1 + 3 * (number // 2),
                    2, 2, colour_of[label])

    # block RAM, multipliers, I/O
    for kind, x, y, label in sorted(blocks, key=lambda block: block[0] != "other"):
        px, py = left + x * TILE, upper + y * TILE
        if kind == "ebr":
            canvas.fill(px, py, TILE, TILE, INK)
            canvas.fill(px + 1, py + 1, TILE - 2, TILE - 2, colour_of[label])
        elif kind == "dsp":
            canvas.fill(px, py, TILE, TILE, colour_of[label])
            canvas.outline(px, py, TILE, TILE, INK)
            canvas.fill(px + 2, py + 2, 2, 2, INK)
        else:
            canvas.fill(px + 2, py + 2, 2, 2, colour_of[label])

    # region outlines
    for region, info in REGIONS.items():
        x0, y0, x1, y1 = info["box"]
        px, py = left + x0 * TILE, upper + y0 * TILE
        canvas.outline(px, py, (x1 - x0 + 1) * TILE, (y1 - y0 + 1) * TILE, INK)
        canvas.fill(px + 1, py + 1, len(region) * GLYPH_WIDTH + 3, GLYPH_HEIGHT + 2, WHITE)
        canvas.text(px + 3, py + 3, region, INK)

    # legend
    x = left + map_width + 2 * MARGIN
    y = upper
    canvas.text(x, y, "unit", INK)
    canvas.text(x + LEGEND_WIDTH - 6 * GLYPH_WIDTH, y, "cells", INK)
    y += LINE + 2
    for label, _, rgb in LEGEND + [("other", [], OTHER)]:
        key = None if label == "other" else label
        canvas.fill(x, y, 9, 8, rgb)
        canvas.text(x + 14, y, label, INK)
        number = str(counts.get(key, 0))
        canvas.text(x + LEGEND_WIDTH - (len(number) + 1) * GLYPH_WIDTH, y, number, INK)
        y += LINE
    y += LINE
    canvas.fill(x + 3, y + 3, 2, 2, INK)
    canvas.text(x + 14, y, "slice, by majority", INK)
    y += LINE
    canvas.fill(x + 1, y, TILE, TILE, INK)
    canvas.fill(x + 2, y + 1, TILE - 2, TILE - 2, OTHER)
    canvas.text(x + 14, y, "dp16kd / pdpw16kd", INK)
    y += LINE
    canvas.fill(x + 1, y, TILE, TILE, OTHER)
    canvas.outline(x + 1, y, TILE, TILE, INK)
    canvas.fill(x + 3, y + 2, 2, 2, INK)
    canvas.text(x + 14, y, "mult18 / alu54", INK)
    y += LINE
    canvas.outline(x, y - 1, 10, 9, INK)
    canvas.text(x + 14, y, "floorplan region", INK)
    y += 2 * LINE
    canvas.text(x, y, f"placed cells {len(placed)}", INK)
    y += LINE
    canvas.text(x, y, f"packer-made {len(packer_made)}, grey {packer_grey}", INK)
    y += LINE
    canvas.text(x, y, routed[-(LEGEND_WIDTH // GLYPH_WIDTH):], INK)

    canvas.write(out)
    print(f"{out}: {canvas.width} x {canvas.height}, {len(placed)} placed cells, "
          f"{counts.get(None, 0)} grey ({packer_grey} of {len(packer_made)} packer-made)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
