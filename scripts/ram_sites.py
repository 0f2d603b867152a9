# ----------------------------------------------------------------------------
# ram_sites.py : block RAM and multiplier sites, run by nextpnr --pre-place
# ----------------------------------------------------------------------------
import os
import re

REPORT = os.environ.get("RAM_SITES_REPORT", "")

# ============================================================================
# Site plan
# ============================================================================
# Each group of cells, matched by name and taken in name order, is bound to
# the listed columns of one row. The histogram engines of a side sit on two
# rows of their own half of the die, each beam on eight neighbouring sites,
# so that its read-modify-write loop stays within about 16 columns.
LEFT_A  = [22, 24, 26, 28, 31, 33, 35, 37]
LEFT_B  = [40, 42, 44, 46, 49, 51, 53, 55]
RIGHT_A = [69, 71, 73, 75, 78, 80, 82, 84]
RIGHT_B = [87, 89, 91, 93, 96, 98, 100, 102]

PLAN = [
    # top row: receiver FIFOs by their banks, packetizer and ring in the middle
    (r"u_rx_left\.g_beam\[\d\]\.u_fifo\.",             22, [4, 6, 8, 10]),
    (r"u_pkt\.g_side\[0\]\.u_bins\.",                  22, [44, 46, 49, 51]),
    (r"u_pkt\.u_source_words\.",                       22, [53]),
    (r"u_ring\.u_core_fifo\.",                         22, [55]),
    (r"u_ring\.u_dhb_fifo\.",                          22, [58]),
    (r"u_pkt\.g_side\[1\]\.u_bins\.",                  22, [69, 71, 73, 75]),
    (r"u_rx_right\.g_beam\[\d\]\.u_fifo\.",            22, [114, 116, 118, 120]),

    # histogram engines and band selector FIFOs
    (r"u_science\.g_beam\[[0-3]\]\.",                  46, [4, 6, 8, 10]),
    (r"u_hist_left\.g_beam\[0\]\.",                    46, LEFT_A),
    (r"u_hist_left\.g_beam\[1\]\.",                    46, LEFT_B),
    (r"u_hist_right\.g_beam\[0\]\.",                   46, RIGHT_A),
    (r"u_hist_right\.g_beam\[1\]\.",                   46, RIGHT_B),
    (r"u_science\.g_beam\[[4-7]\]\.",                  46, [114, 116, 118, 120]),
    (r"u_hist_left\.g_beam\[2\]\.",                    70, LEFT_A),
    (r"u_hist_left\.g_beam\[3\]\.",                    70, LEFT_B),
    (r"u_hist_right\.g_beam\[2\]\.",                   70, RIGHT_A),
    (r"u_hist_right\.g_beam\[3\]\.",                   70, RIGHT_B),

    # bottom row: flash by bank 8, table and terrain in the middle, command
    # buffer by bank 3
    (r"u_flash\.",                                     82, [4]),
    (r"u_table\.",                                     82, [40, 42, 44, 46, 49, 51, 53, 55,
                                                            58, 60, 62, 64, 69, 71]),
    (r"u_terrain\.",                                   82, [73, 75, 78, 80, 82, 84, 87, 89]),
    (r"u_cmd\.",                                       82, [120]),

    # filter multipliers between the histogram rows and the table
    (r"g_filter\[0\]\.",                               58, [40, 41, 44, 45, 49, 50, 53, 54]),
    (r"g_filter\[1\]\.",                               58, [69, 70, 73, 74, 78, 79, 82, 83]),
]

KINDS = {"DP16KD": "DP16KD", "PDPW16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}

# ============================================================================
# Sites by location
# ============================================================================
site_at = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("DP16KD", "MULT18X18D"):
        loc = ctx.getBelLocation(bel)
        site_at[(kind, loc.x, loc.y)] = bel

# ============================================================================
# Binding
# ============================================================================
# The cell map's iterator has no __iter__, so it is walked by a plain loop.
cells = []
for name, cell in ctx.cells:
    if cell.type in KINDS:
        cells.append((name, cell))
cells.sort(key=lambda entry: entry[0])
taken = set()
lines = []
errors = []

for pattern, row, columns in PLAN:
    group = [(name, cell) for name, cell in cells if re.match(pattern, name)]
    if len(group) != len(columns):
        errors.append(f"{pattern}: {len(group)} cells for {len(columns)} sites")
        continue
    for (name, cell), column in zip(group, columns):
        kind = KINDS[cell.type]
        bel = site_at.get((kind, column, row))
        if bel is None:
            errors.append(f"{name}: no {kind} site at X{column} Y{row}")
            continue
        if name in taken:
            errors.append(f"{name}: matched by two groups")
            continue
        if not ctx.checkBelAvail(bel):
            errors.append(f"{name}: site {bel} already taken")
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        taken.add(name)
        lines.append(f"{name} {bel}")

for name, _ in cells:
    if name not in taken and not any(name in error for error in errors):
        errors.append(f"{name}: no site in the plan")

if REPORT:
    with open(REPORT, "w") as handle:
        handle.write("\n".join(lines + [f"error: {error}" for error in errors]) + "\n")

if errors:
    raise RuntimeError("ram_sites: " + "; ".join(errors[:10]))
print(f"ram_sites: {len(taken)} cells bound")
