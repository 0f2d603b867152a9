# ----------------------------------------------------------------------------
# scenes.py : synthetic surface scenes and photon tag generator
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SCENES          = ("flat", "sloped", "canopy", "ocean", "cloud", "lossoflock", "empty", "layers")

LIGHT_SPEED     = 299_792_458.0
TAG_LSB         = 62.5e-12
LASER_PERIOD    = 50e-6
FULL_SLOTS      = 3000
FULL_PERIOD     = FULL_SLOTS * 800 // 3
BEAMS           = 8

HEIGHT_LSB      = 0.25
GROUND_FRACTION = 0.375
REFERENCE_LAND  = 200.0
DEM_ERROR_RMS   = 1.0
NAV_BIAS_RMS    = 2.0

SLOPE_ALONG     = 0.20
SLOPE_ACROSS    = 0.05
CANOPY_HEIGHT   = 20.0
CANOPY_DEPTH    = 0.5
OCEAN_ROUGH     = 0.10
SWELL_HEIGHT    = 0.5
SWELL_LENGTH    = 60.0
SWELL_PERIOD    = 8.0
CLOUD_HEIGHT    = 120.0
CLOUD_DEPTH     = 3.0
CLOUD_CYCLE     = 300.0
CLOUD_CLEAR     = 150.0
CLOUD_THIN_END  = 225.0
CLIFF_HEIGHT    = 250.0
CLIFF_SPACING   = 300.0
CLIFF_OFFSET    = 60.0
LAYER_CANOPY    = 18.0
LAYER_SHRUBS    = 6.0
LAYER_DEPTH     = 0.05


def shot_period(slots_per_shot):
    """Shot period in tag units: slots of 1/60 us each."""
    return slots_per_shot * 800 // 3


@dataclass(frozen=True)
class Geometry:
    height_agl: float = None
    speed: float = 150.0
    beam_angles: tuple = (-0.7, -0.5, -0.3, -0.1, 0.1, 0.3, 0.5, 0.7)
    footprint: float = 0.6
    pulse_rms: float = 0.3e-9
    post_spacing: float = 30.0
    start_row: float = 4.0
    track_col: float = 32.0

# ----------------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------------


class Scene:
    """One synthetic flight over one kind of surface.

    Heights are metres above the tile datum at full scale. A shot period
    shorter than 50 us scales every height and the altitude by the same
    factor, so the ground stays at 37.5 % of the period. Pulse spread is not
    scaled.
    """

    def __init__(self, name="flat", seed=1, background=1.0, signal=0.5,
                 slots_per_shot=FULL_SLOTS, geometry=None):
        if name not in SCENES:
            raise ValueError(f"unknown scene '{name}', expected one of {', '.join(SCENES)}")
        if not 2 <= slots_per_shot or shot_period(slots_per_shot) > 1 << 24:
            raise ValueError(f"slots_per_shot {slots_per_shot} out of range for 24-bit tags")
        if background < 0 or signal < 0:
            raise ValueError("background and signal must not be negative")

        self.name = name
        self.seed = int(seed)
        self.background = float(background)
        self.signal = float(signal)
        self.slots_per_shot = int(slots_per_shot)
        self.geometry = geometry or Geometry()
        self.period = shot_period(self.slots_per_shot)
        self.scale = self.period / FULL_PERIOD

        features = np.random.default_rng([self.seed, 0x5CE7E])
        self.phases = features.uniform(0.0, 2.0 * math.pi, size=4)
        self.nav_bias = float(features.normal(0.0, NAV_BIAS_RMS))

        self.reference = 0.0 if name == "ocean" else REFERENCE_LAND
        agl = self.geometry.height_agl
        if agl is None:
            agl = GROUND_FRACTION * FULL_PERIOD * TAG_LSB * LIGHT_SPEED / 2.0
        self.altitude0 = self.reference + agl
        self.x0 = self.geometry.start_row * self.geometry.post_spacing
        self.y0 = self.geometry.track_col * self.geometry.post_spacing

    @classmethod
    def from_settings(cls, settings, geometry=None):
        return cls(name=settings.get("scene", "flat"),
                   seed=int(settings.get("seed", 1)),
                   background=float(settings.get("background", 1.0)),
                   signal=float(settings.get("signal", 0.5)),
                   slots_per_shot=int(settings.get("slots_per_shot", FULL_SLOTS)),
                   geometry=geometry)

    # ------------------------------------------------------------------------
    # Flight
    # ------------------------------------------------------------------------

    def flight_time(self, shot_index):
        return shot_index * LASER_PERIOD

    def altitude(self, shot_index):
        seconds = self.flight_time(shot_index)
        return self.altitude0 + 2.0 * math.sin(2.0 * math.pi * 0.1 * seconds + self.phases[3])

    def footprint_centre(self, beam, shot_index):
        angle = math.radians(self.geometry.beam_angles[beam])
        x = self.x0 + self.geometry.speed * self.flight_time(shot_index)
        y = self.y0 + (self.altitude0 - self.reference) * math.tan(angle)
        return x, y

    # ------------------------------------------------------------------------
    # Surfaces
    # ------------------------------------------------------------------------

    def ground_height(self, x, y, seconds=0.0):
        x = np.asarray(x, dtype=float)
        y = np.asarray(y, dtype=float)
        base = np.full(np.broadcast(x, y).shape, self.reference)

        if self.name == "sloped":
            return base + SLOPE_ALONG * (x - self.x0) + SLOPE_ACROSS * (y - self.y0)
        if self.name in ("canopy", "layers"):
            return base + 2.0 * np.sin(2.0 * math.pi * x / 200.0 + self.phases[0])
        if self.name == "ocean":
            phase = 2.0 * math.pi * (x / SWELL_LENGTH - seconds / SWELL_PERIOD) + self.phases[0]
            return base + SWELL_HEIGHT * np.sin(phase)
        if self.name == "lossoflock":
            step = np.floor((x + CLIFF_OFFSET) / CLIFF_SPACING) % 2
            return base + CLIFF_HEIGHT * step
        return base

    def canopy_top(self, x, y):
        x = np.asarray(x, dtype=float)
        y = np.asarray(y, dtype=float)
        crown = 4.0 * np.sin(2.0 * math.pi * x / 37.0 + self.phases[1])
        crown = crown + 2.0 * np.sin(2.0 * math.pi * y / 23.0 + self.phases[2])
        return self.ground_height(x, y) + CANOPY_HEIGHT + crown

    @staticmethod
    def layer_height(kind):
        return LAYER_CANOPY if kind == "canopy" else LAYER_SHRUBS

    def cloud_state(self, x):
        """0 clear, 1 thin (adds a return), 2 thick (hides the ground)."""
        if self.name != "cloud":
            return 0
        position = (x - self.x0) % CLOUD_CYCLE
        if position < CLOUD_CLEAR:
            return 0
        return 1 if position < CLOUD_THIN_END else 2

    def components(self, beam, shot_index, signal=None):
        """Photon sources of one shot: (kind, rate, reference height)."""
        signal = self.signal if signal is None else signal
        x, y = self.footprint_centre(beam, shot_index)
        seconds = self.flight_time(shot_index)
        ground = float(self.ground_height(x, y, seconds))

        if self.name == "empty":
            return []
        if self.name == "canopy":
            return [("canopy", signal, float(self.canopy_top(x, y))), ("ground", signal, ground)]
        if self.name == "layers":
            return [("canopy", signal, ground + LAYER_CANOPY),
                    ("understory", signal, ground + LAYER_SHRUBS),
                    ("ground", signal, ground)]
        if self.name == "cloud":
            state = self.cloud_state(x)
            top = ground + CLOUD_HEIGHT
            if state == 1:
                return [("cloud", signal, top), ("ground", signal, ground)]
            if state == 2:
                return [("cloud", 4.0 * signal, top)]
        return [("ground", signal, ground)]

    # ------------------------------------------------------------------------
    # Heights to tag times
    # ------------------------------------------------------------------------

    def range_time(self, beam, shot_index, height):
        """Two-way time to a height along the beam, tag units, unquantized."""
        angle = math.radians(self.geometry.beam_angles[beam])
        path = (self.altitude(shot_index) - np.asarray(height, dtype=float)) / math.cos(angle)
        return self.scale * 2.0 * path / (LIGHT_SPEED * TAG_LSB)

    def photon_heights(self, kind, count, beam, shot_index, rng):
        x, y = self.footprint_centre(beam, shot_index)
        sigma = self.geometry.footprint / 4.0
        px = x + rng.normal(0.0, sigma, count)
        py = y + rng.normal(0.0, sigma, count)
        seconds = self.flight_time(shot_index)

        if kind == "ground":
            heights = self.ground_height(px, py, seconds)
            if self.name == "ocean":
                heights = heights + rng.normal(0.0, OCEAN_ROUGH, count)
            return heights

        if self.name == "layers" and kind != "ground":
            top = self.ground_height(px, py) + self.layer_height(kind)
            return top - rng.exponential(LAYER_DEPTH, count)

        if kind == "canopy":
            top = self.canopy_top(px, py)
            room = np.maximum(top - self.ground_height(px, py) - 1.0, 0.0)
            limit = 1.0 - np.exp(-room / CANOPY_DEPTH)
            depth = -CANOPY_DEPTH * np.log1p(-rng.uniform(0.0, 1.0, count) * limit)
            return top - depth

        top = self.ground_height(px, py) + CLOUD_HEIGHT
        return top - rng.exponential(CLOUD_DEPTH, count)

    # ------------------------------------------------------------------------
    # Truth and defaults
    # ------------------------------------------------------------------------

    def ground_time(self, beam, shot_index):
        x, y = self.footprint_centre(beam, shot_index)
        ground = float(self.ground_height(x, y, self.flight_time(shot_index)))
        return float(self.range_time(beam, shot_index, ground))

    def window_start(self, mode=1):
        """Default WIN_START for all beams: window centred on the mean ground at shot 0."""
        centre = round(sum(self.ground_time(beam, 0) for beam in range(BEAMS)) / BEAMS)
        half = 2048 * (8 if mode & 1 else 160)
        return min(max(centre - half, 0), 0xFFFFFF)

    # ------------------------------------------------------------------------
    # Terrain model and navigation
    # ------------------------------------------------------------------------

    def terrain_tile(self):
        """Stored 64 x 64 tile, row along track, 0.25 m units, bare earth with DEM error."""
        spacing = self.geometry.post_spacing
        rows, cols = np.meshgrid(np.arange(64), np.arange(64), indexing="ij")
        heights = self.ground_height(rows * spacing, cols * spacing)
        if self.name == "ocean":
            heights = np.full(heights.shape, self.reference)
        error = np.random.default_rng([self.seed, 0xDE4]).normal(0.0, DEM_ERROR_RMS, heights.shape)
        units = np.rint(self.scale * (heights + error) / HEIGHT_LSB)
        return [int(value) for value in np.clip(units, 0, 0xFFFF).ravel()]

    def navigation(self, shot_index):
        """Navigation message at one shot: altitude, tile and each beam's post cell."""
        spacing = self.geometry.post_spacing
        altitude = self.scale * (self.altitude(shot_index) + self.nav_bias)
        cells = []
        for beam in range(BEAMS):
            x, y = self.footprint_centre(beam, shot_index)
            row = min(max(int(math.floor(x / spacing)), 0), 62)
            col = min(max(int(math.floor(y / spacing)), 0), 62)
            cells.append((row, col))
        return {"altitude": min(max(int(round(altitude / HEIGHT_LSB)), 0), 0xFFFF),
                "tile": 0,
                "cells": cells}

# ----------------------------------------------------------------------------
# Tag generation
# ----------------------------------------------------------------------------


def _generator(scene, beam, shot_index, rng):
    if rng is None:
        return np.random.default_rng([scene.seed, beam, shot_index])
    if isinstance(rng, np.random.Generator):
        return rng
    return np.random.default_rng(rng.getrandbits(64))


def _signal_times(scene, beam, shot_index, rng, period, capacity, signal):
    pulse = scene.geometry.pulse_rms / TAG_LSB
    photons = []
    for kind, rate, _ in scene.components(beam, shot_index, signal):
        count = int(rng.poisson(rate)) if rate > 0 else 0
        if count:
            heights = scene.photon_heights(kind, count, beam, shot_index, rng)
            times = scene.range_time(beam, shot_index, heights) + rng.normal(0.0, pulse, count)
            photons.append(np.floor(times).astype(np.int64))
    if not photons:
        return np.zeros(0, dtype=np.int64)
    times = np.concatenate(photons)
    return times[(times >= 0) & (times < period)][:capacity]


def _background_count(rng, background, capacity, room):
    # A full link leaves no slot empty, so background fills every slot the signal left.
    if background >= 1.0:
        return room
    return min(int(rng.poisson(background * capacity)), room)


def shot_times(scene, beam, shot_index, rng=None, slots_per_shot=None,
               background=None, signal=None):
    """Tag times of one shot as a sorted int64 array."""
    slots = scene.slots_per_shot if slots_per_shot is None else int(slots_per_shot)
    background = scene.background if background is None else float(background)
    rng = _generator(scene, beam, shot_index, rng)
    period = shot_period(slots)
    capacity = slots - 1

    signal_times = _signal_times(scene, beam, shot_index, rng, period, capacity, signal)
    count = _background_count(rng, background, capacity, capacity - len(signal_times))
    noise = rng.integers(0, period, count, dtype=np.int64)
    return np.sort(np.concatenate((signal_times, noise)))


def sum_times(scene, beam, first_shot, shots, rng, background=None, signal=None):
    """Unsorted tag times of a run of shots, with the background drawn in one block.

    Every shot has the same distribution as in shot_times, but the random
    stream differs, so the two do not give the same tags for one seed.
    """
    background = scene.background if background is None else float(background)
    period = scene.period
    capacity = scene.slots_per_shot - 1

    parts = []
    noise_count = 0
    for shot_index in range(first_shot, first_shot + shots):
        signal_times = _signal_times(scene, beam, shot_index, rng, period, capacity, signal)
        parts.append(signal_times)
        noise_count += _background_count(rng, background, capacity, capacity - len(signal_times))
    parts.append(rng.integers(0, period, noise_count, dtype=np.int64))
    return np.concatenate(parts)


def shot_tags(scene, beam, shot_index, rng=None, slots_per_shot=None,
              background=None, signal=None):
    """Sorted tag times of one shot in 62.5 ps units, at most slots_per_shot - 1."""
    return shot_times(scene, beam, shot_index, rng, slots_per_shot, background, signal).tolist()


def truth(scene, beam, shot_index):
    """True surface times of one shot, tag units, earliest first, of surfaces that return photons."""
    times = [float(scene.range_time(beam, shot_index, height))
             for _, rate, height in scene.components(beam, shot_index) if rate > 0]
    return sorted(times)


def ground_truth(scene, beam, shot_index):
    """True ground time and whether the ground returns photons on this shot."""
    visible = any(kind == "ground" and rate > 0
                  for kind, rate, _ in scene.components(beam, shot_index))
    return scene.ground_time(beam, shot_index), visible
