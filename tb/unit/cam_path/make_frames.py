import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import fpb_model  # noqa: E402

# frame sizes in the order in which the testbench uses them
FRAMES = [(32, 8)] * 4 + [(128, 64)] * 4 + [(32, 8)] * 12 + [(2048, 8)] * 2


def main():
    parser = argparse.ArgumentParser(description="Camera frames and their pyramids for the camera path test.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    manifest = []
    for index, (width, height) in enumerate(FRAMES):
        image = [rng.getrandbits(30) for _ in range(width * height)]
        if index % 4 == 3:
            image = [rng.choice((0, 0x3FFFFFFF)) for _ in range(width * height)]
        levels = fpb_model.pyramid(image, width, height)
        for level, data in enumerate(levels):
            text = "".join(f"{p:08x}\n" for p in data.pixels)
            (output / f"frame{index}_l{level}.hex").write_text(text)
        manifest.append(f"{width} {height}\n")
    (output / "frames.txt").write_text("".join(manifest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
