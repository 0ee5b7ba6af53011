"""Level-2, level-1 and level-0 sample streams of one slice and the pixels it must output, from the model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import fpb_model as model  # noqa: E402

# name: display width, height, gaze, R0, inner R0, R1, inner R1
CASES = {
    "centre_w256_h4": (256, 4, (128, 2), 40, 12, 90, 30),
    "boundary_w512_h12": (512, 12, (256, 5), 60, 0, 150, 100),
    "outside_w512_h8": (512, 8, (700, 3000), 100, 50, 200, 100),
    "corner_w256_h16": (256, 16, (0, 15), 70, 60, 130, 20),
    "wide_w512_h4": (512, 4, (300, 1), 250, 200, 500, 450),
}

SOURCE_WIDTH = 256
SOURCE_HEIGHT = 160


def make_mesh(rng, disp_width, disp_height):
    """A mesh that magnifies the source onto the display, with a small random wobble per vertex."""
    mesh = [[None] * model.MESH_VERTICES for _ in range(model.MESH_VERTICES)]
    for j in range(model.MESH_VERTICES):
        for i in range(model.MESH_VERTICES):
            u = 4 + i * 128 * (SOURCE_WIDTH - 8) / disp_width + rng.uniform(-3, 3)
            v = 4 + j * 128 * (SOURCE_HEIGHT - 8) / max(disp_height, 128) + rng.uniform(-3, 3)
            mesh[j][i] = (int((u + model.OFFSET_PIXELS) * 16), int((v + model.OFFSET_PIXELS) * 16))
    return mesh


def channels(value):
    red, green, blue = value
    return (red << 20) | (green << 10) | blue


def write_stream(path, passes):
    lines = []
    for values in passes:
        for k, value in enumerate(values):
            last = 1 if k == len(values) - 1 else 0
            lines.append(f"{(last << 30) | channels(value):08x}")
    Path(path).write_text("\n".join(lines) + "\n")


def make_case(name, half, seed, folder, wb):
    width, height, gaze, radius0, inner0, radius1, inner1 = CASES[name]
    rng = random.Random(seed)
    image = [model.pack((rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)))
             for _ in range(SOURCE_WIDTH * SOURCE_HEIGHT)]
    levels = model.pyramid(image, SOURCE_WIDTH, SOURCE_HEIGHT)
    mesh = make_mesh(rng, width, height)
    scale0 = model.scale_for(radius0, inner0, wb)
    scale1 = model.scale_for(radius1, inner1, wb)
    cfg = model.EyeConfig(width, height, gaze, radius0, radius1, scale0, scale1)
    c0 = model.collapse(levels, mesh, cfg, wb)[2]

    columns = width // 2
    origin = half * columns
    level2 = []
    level1 = []
    level0 = []
    expected = []
    for y in range(height):
        row2 = 4 * -(-y // 4)
        row1 = 2 * -(-y // 2)
        level2.append([model.sample(levels, 2, mesh, x, row2, wb) for x in range(origin, origin + columns + 1, 4)])
        level1.append([model.sample(levels, 1, mesh, x, row1, wb) for x in range(origin, origin + columns + 1, 2)])
        level0.append([model.sample(levels, 0, mesh, x, y, wb) for x in range(origin, origin + columns)
                       if model.gaze_chunk(y, x // model.CHUNK_PIXELS, gaze, radius0)])
        expected.extend(channels(c0[y][x]) for x in range(origin, origin + columns))

    folder.mkdir(parents=True, exist_ok=True)
    write_stream(folder / "level2.hex", level2)
    write_stream(folder / "level1.hex", level1)
    write_stream(folder / "level0.hex", [p for p in level0 if p])
    (folder / "expected.hex").write_text("".join(f"{p:08x}\n" for p in expected))
    settings = (width, height, gaze[0], gaze[1], radius0, radius1, scale0, scale1, half,
                sum(len(p) for p in level2), sum(len(p) for p in level1), sum(len(p) for p in level0), len(expected))
    (folder / "settings.hex").write_text("".join(f"{v:08x}\n" for v in settings))
    return sum(len(p) for p in level0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder, one subfolder per case and half")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    wb = model.read_weight_bits()
    for name in CASES:
        for half in range(2):
            count = make_case(name, half, args.seed, Path(args.folder) / f"{name}_half{half}", wb)
            print(f"{name} half {half}: {count} level-0 samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
