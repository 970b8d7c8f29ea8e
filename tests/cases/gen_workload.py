#!/usr/bin/env python3
# Test tile generator

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import gs_model  # noqa: E402

COMMAND = "python3 tests/cases/gen_workload.py"
SEED = 20240611
GRID = gs_model.GRID

# Sensor and sweep, in voxels of 0.2 m and degrees
SENSOR = (256.0, 251.0, 21.0)
GROUND = (12.0, 0.004, -0.003)
RING_ELEVATIONS = (-28.0, -20.0, -14.5)
ANGLE_STEP = 0.2
RANGE_NOISE = 0.1

# Upright objects: boxes (low and high corners) and poles (centre, radius, height)
WALLS = (
    ((281.5, 223.5, 11.0), (283.5, 236.5, 19.4)),
)
CARS = (
    ((248.5, 292.5, 11.0), (257.5, 316.5, 21.6)),
)
POLES = (
    ((240.0, 236.0), 0.8, 16.0),
    ((270.0, 262.0), 0.8, 16.0),
)


def ray_box(origin, direction, low, high):
    near, far = 0.0, math.inf
    for axis in range(3):
        if abs(direction[axis]) < 1e-12:
            if not low[axis] <= origin[axis] <= high[axis]:
                return None
            continue
        t1 = (low[axis] - origin[axis]) / direction[axis]
        t2 = (high[axis] - origin[axis]) / direction[axis]
        near = max(near, min(t1, t2))
        far = min(far, max(t1, t2))
        if near > far:
            return None
    return near if near > 0 else None


def ray_pole(origin, direction, centre, radius, base, height):
    ox = origin[0] - centre[0]
    oy = origin[1] - centre[1]
    a = direction[0] ** 2 + direction[1] ** 2
    b = 2 * (ox * direction[0] + oy * direction[1])
    c = ox * ox + oy * oy - radius * radius
    discriminant = b * b - 4 * a * c
    if a == 0 or discriminant < 0:
        return None
    t = (-b - math.sqrt(discriminant)) / (2 * a)
    z = origin[2] + t * direction[2]
    if t <= 0 or not base <= z <= base + height:
        return None
    return t


def ground_height(x, y):
    return GROUND[0] + GROUND[1] * x + GROUND[2] * y


def ray_ground(origin, direction):
    level, slope_x, slope_y = GROUND
    rise = direction[2] - slope_x * direction[0] - slope_y * direction[1]
    if rise >= 0:
        return None
    return (ground_height(origin[0], origin[1]) - origin[2]) / rise


def ray_objects(origin, direction):
    nearest = None
    for low, high in WALLS + CARS:
        t = ray_box(origin, direction, low, high)
        if t is not None and (nearest is None or t < nearest):
            nearest = t
    for centre, radius, height in POLES:
        base = ground_height(*centre)
        t = ray_pole(origin, direction, centre, radius, base, height)
        if t is not None and (nearest is None or t < nearest):
            nearest = t
    return nearest


def object_corners():
    for low, high in WALLS + CARS:
        for corner in range(8):
            yield tuple(high[axis] if corner >> axis & 1 else low[axis] for axis in range(3))
    for centre, radius, height in POLES:
        base = ground_height(*centre)
        for corner in range(8):
            yield (centre[0] + (radius if corner & 1 else -radius),
                   centre[1] + (radius if corner & 2 else -radius),
                   base + (height if corner & 4 else 0.0))


def angles(point):
    dx, dy, dz = (point[axis] - SENSOR[axis] for axis in range(3))
    return math.degrees(math.atan2(dy, dx)), math.degrees(math.atan2(dz, math.hypot(dx, dy)))


def object_windows():
    """Azimuth and elevation window of every object, in steps of the sweep."""
    corners = list(object_corners())
    windows = []
    for first in range(0, len(corners), 8):
        points = [angles(corner) for corner in corners[first:first + 8]]
        centre = points[0][0]
        azimuths = [centre + (azimuth - centre + 180.0) % 360.0 - 180.0 for azimuth, _ in points]
        elevations = [elevation for _, elevation in points]
        windows.append((math.floor(min(azimuths) / ANGLE_STEP) - 1,
                        math.ceil(max(azimuths) / ANGLE_STEP) + 1,
                        math.floor(min(elevations) / ANGLE_STEP) - 1,
                        math.ceil(max(elevations) / ANGLE_STEP) + 1))
    return windows


def lidar_tile():
    """Voxels of one sweep in firing order, the first hit of each voxel kept."""
    rng = random.Random(SEED)
    turn = round(360.0 / ANGLE_STEP)
    windows = object_windows()
    voxels = []
    seen = set()

    for step in range(turn):
        azimuth = math.radians(step * ANGLE_STEP)

        # The ring beams see the ground and the objects. The finer surface beams are fired
        # only towards the objects and see only them, so the ground stays a set of rings.
        beams = {elevation: True for elevation in RING_ELEVATIONS}
        for first, last, low, high in windows:
            if (step - first) % turn <= last - first:
                for n in range(low, high + 1):
                    beams.setdefault(n * ANGLE_STEP, False)

        for elevation in sorted(beams):
            angle = math.radians(elevation)
            direction = (math.cos(angle) * math.cos(azimuth),
                         math.cos(angle) * math.sin(azimuth),
                         math.sin(angle))
            hit_object = ray_objects(SENSOR, direction)
            hit_ground = ray_ground(SENSOR, direction)
            if hit_ground is not None and (hit_object is None or hit_ground < hit_object):
                if not beams[elevation]:
                    continue
                t = hit_ground
            elif hit_object is not None:
                t = hit_object
            else:
                continue

            t += rng.gauss(0.0, RANGE_NOISE)
            voxel = tuple(math.floor(SENSOR[axis] + t * direction[axis]) for axis in range(3))
            if all(0 <= value < GRID for value in voxel) and voxel not in seen:
                seen.add(voxel)
                voxels.append(voxel)
    return voxels


def faces_tile():
    """Voxels on opposite tile faces, each with one inner neighbour."""
    voxels = []
    for axis in range(3):
        for edge, inner in ((0, 1), (GRID - 1, GRID - 2)):
            for value in (edge, inner):
                coord = [100 + 40 * axis, 300 - 40 * axis, 200 + 20 * axis]
                coord[axis] = value
                voxels.append(tuple(coord))

    # opposite corners
    voxels += [(0, 0, 0), (GRID - 1, GRID - 1, GRID - 1), (0, GRID - 1, 0), (GRID - 1, 0, GRID - 1)]
    return voxels


def overflow_tile():
    """Smallest dense box whose rulebook needs more than 1,024 words."""
    return [(200 + x, 300 + y, 100 + z) for z in range(9) for y in range(7) for x in range(5)]


def duplicates_tile():
    """A short line of voxels with repeated coordinates."""
    line = [(60 + n, 70, 80) for n in range(5)]
    return [line[0], line[1], line[1], line[2], line[3], line[0], line[4], line[3]]


CASES = (
    ("workload", lidar_tile, 2),
    ("faces", faces_tile, 1),
    ("overflow", overflow_tile, 2),
    ("duplicates", duplicates_tile, 1),
)


def write_case(folder, name, voxels, groups):
    tile = gs_model.Tile(voxels)
    stamp = f"// generated by {COMMAND}, do not edit"

    lines = [stamp] + [f"{gs_model.coord_word(coord):08x}" for coord in voxels]
    (folder / f"{name}_coords.hex").write_text("\n".join(lines) + "\n")

    lines = [stamp] + gs_model.drain_hex(tile, groups)
    (folder / f"{name}_expected.hex").write_text("\n".join(lines) + "\n")

    status = tile.status()
    lines = [stamp,
             f"VOXELS {tile.voxels}",
             f"GROUPS {groups}",
             f"RUNS {status['RUNS']}",
             f"PAIRS {status['PAIRS']}"]
    (folder / f"{name}_config.txt").write_text("\n".join(lines) + "\n")
    return tile


def main():
    parser = argparse.ArgumentParser(description="Write the test tiles and their expected drain rows.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent,
                        help="output folder (default: the folder of this script)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    for name, build, groups in CASES:
        tile = write_case(arguments.out, name, build(), groups)
        print(f"{name}: {tile.voxels} voxels, {len(tile.duplicates)} duplicates, "
              f"{tile.pairs} pairs, {len(tile.runs)} runs, {groups} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
