"""Cases for the slice source-side testbench: source levels, mesh, settings and the expected S2, S1 and S0 streams."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fpb_model as model  # noqa: E402

SOURCE_LIMIT = 512


def source_image(width, height, seed):
    rng = random.Random(seed)
    pixels = []
    for r in range(height):
        for c in range(width):
            red = (c * 7 + r * 3 + rng.randrange(64)) & 1023
            green = (r * 11 + rng.randrange(256)) & 1023
            blue = rng.randrange(1024)
            pixels.append(model.pack((red, green, blue)))
    return pixels


def warp_mesh(centre, scale, degrees, disp_width, disp_height):
    """Vertices of a rotated and scaled map of the display centre onto a source point."""
    angle = math.radians(degrees)
    mesh = []
    for j in range(model.MESH_VERTICES):
        row = []
        for i in range(model.MESH_VERTICES):
            dx = 128 * i - disp_width / 2
            dy = 128 * j - disp_height / 2
            u = centre[0] + scale * (dx * math.cos(angle) - dy * math.sin(angle))
            v = centre[1] + scale * (dx * math.sin(angle) + dy * math.cos(angle))
            row.append(tuple(min(max(int(round((p + 1024) * 16)), 0), 65535) for p in (u, v)))
        mesh.append(row)
    return mesh


def clamped(levels, mesh, level, y, x_start, x_end, last_piece, wb):
    """True where a 16-pixel piece does not fit its slot, so that its samples are not specified."""
    source = levels[level]
    step = 1 << level
    row = step * -(-y // step)
    rows = {}
    for x in range(x_start, x_end + (step if last_piece and level else 0), step):
        columns, source_rows, _, _ = model.neighbourhood(mesh, x, row, level, source.width, source.height, wb)
        for r in source_rows:
            old = rows.get(r)
            first = columns[0] // model.GROUP_PIXELS
            last = columns[1] // model.GROUP_PIXELS
            rows[r] = (first, last) if old is None else (min(old[0], first), max(old[1], last))
    return not model.slot_fits(rows, level)


def expected_streams(levels, mesh, cfg, wb):
    """(value, last, specified) of every sample of the three streams, in stream order."""
    width = cfg["disp_width"]
    half = width // 2
    x0 = (cfg["slice_id"] & 1) * half
    streams = {0: [], 1: [], 2: []}
    piece = model.MIN_PIECE_PIXELS
    for y in range(cfg["disp_height"]):
        loose = {}
        for level in range(model.LEVELS):
            for x in range(x0, x0 + half, piece):
                loose[(level, x)] = clamped(levels, mesh, level, y, x, x + piece, x + piece == x0 + half, wb)
        for level in (2, 1):
            step = 1 << level
            row = step * -(-y // step)
            count = half // step + 1
            for a in range(count):
                x = x0 + step * a
                value = model.sample(levels, level, mesh, x, row, wb)
                owner = min(x0 + (a * step) // piece * piece, x0 + half - piece)
                streams[level].append((model.pack(value), a == count - 1, not loose[(level, owner)]))
        columns = []
        for x in range(x0, x0 + half):
            if model.gaze_chunk(y, x // model.CHUNK_PIXELS, (cfg["gaze_x"], cfg["gaze_y"]), cfg["radius0"]):
                columns.append(x)
        for k, x in enumerate(columns):
            value = model.sample(levels, 0, mesh, x, y, wb)
            owner = x // piece * piece
            streams[0].append((model.pack(value), k == len(columns) - 1, not loose[(0, owner)]))
    return streams


def write_hex(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def write_case(folder, cfg, mesh, seed, wb):
    folder.mkdir(parents=True, exist_ok=True)
    image = source_image(cfg["src_width"], cfg["src_height"], seed)
    levels = model.pyramid(image, cfg["src_width"], cfg["src_height"])
    streams = expected_streams(levels, mesh, cfg, wb)

    for level in range(model.LEVELS):
        write_hex(folder / f"level{level}.hex", levels[level].pixels, 8)
        write_hex(folder / f"expect{level}.hex",
                  [v | (last << 31) | ((not known) << 30) for v, last, known in streams[level]], 8)

    words = model.mesh_to_words(mesh)
    write_hex(folder / "mesh.hex", [(words[k] >> 0) for k in range(model.MESH_WORDS)], 32)

    settings = [cfg[k] for k in ("slice_id", "disp_width", "disp_height", "src_width", "src_height",
                                 "gaze_x", "gaze_y", "radius0", "stall", "gap", "latency")]
    settings += [len(streams[level]) for level in range(model.LEVELS)]
    write_hex(folder / "settings.hex", settings, 8)


CASES = {
    # display 512 x 16 on a 256 x 256 source: about 0.53 source columns a display column
    "magnify": dict(slice_id=0, disp_width=512, disp_height=16, src_width=256, src_height=256,
                    gaze_x=256, gaze_y=8, radius0=300, stall=0, gap=0, latency=120,
                    centre=(128, 100), scale=0.53, degrees=0),
    "magnify_right": dict(slice_id=3, disp_width=512, disp_height=16, src_width=256, src_height=256,
                          gaze_x=256, gaze_y=8, radius0=300, stall=30, gap=30, latency=120,
                          centre=(128, 100), scale=0.53, degrees=0),
    "tilt5": dict(slice_id=1, disp_width=768, disp_height=20, src_width=512, src_height=256,
                  gaze_x=384, gaze_y=10, radius0=500, stall=20, gap=40, latency=120,
                  centre=(250, 120), scale=0.6, degrees=5),
    "zoom_out": dict(slice_id=0, disp_width=512, disp_height=12, src_width=256, src_height=128,
                     gaze_x=256, gaze_y=6, radius0=400, stall=10, gap=10, latency=120,
                     centre=(128, 64), scale=1.9, degrees=3),
    "gaze": dict(slice_id=2, disp_width=1024, disp_height=24, src_width=512, src_height=256,
                 gaze_x=300, gaze_y=14, radius0=90, stall=40, gap=0, latency=120,
                 centre=(256, 128), scale=0.45, degrees=-4),
    "steep": dict(slice_id=0, disp_width=256, disp_height=8, src_width=256, src_height=256,
                  gaze_x=128, gaze_y=4, radius0=200, stall=0, gap=20, latency=60,
                  centre=(128, 128), scale=1.0, degrees=40),
    "mesh_rows": dict(slice_id=1, disp_width=256, disp_height=264, src_width=256, src_height=256,
                      gaze_x=200, gaze_y=130, radius0=60, stall=25, gap=25, latency=120,
                      centre=(128, 128), scale=0.8, degrees=3),
    # levels 1 and 2 share one sampling path: both streams held back three cycles in four, gaze off the rows
    "coarse_stalls": dict(slice_id=0, disp_width=512, disp_height=12, src_width=256, src_height=256,
                          gaze_x=100, gaze_y=40, radius0=30, stall=75, gap=20, latency=120,
                          centre=(128, 128), scale=0.8, degrees=3),
    "clamp": dict(slice_id=1, disp_width=512, disp_height=8, src_width=512, src_height=512,
                  gaze_x=300, gaze_y=4, radius0=200, stall=20, gap=20, latency=100,
                  centre=(256, 256), scale=1.5, degrees=60),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder that receives one subfolder per case")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args(argv)
    wb = model.read_weight_bits()
    for name in args.cases:
        case = dict(CASES[name])
        assert case["src_width"] <= SOURCE_LIMIT and case["src_height"] <= SOURCE_LIMIT
        mesh = warp_mesh(case.pop("centre"), case.pop("scale"), case.pop("degrees"),
                         case["disp_width"], case["disp_height"])
        write_case(Path(args.output) / name, case, mesh, seed=len(name), wb=wb)
        print(f"{name}: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
