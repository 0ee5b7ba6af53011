import argparse
import math
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import fpb_model as model

CASES_DIR = model.ROOT / "tests" / "cases"


# deterministic images

class Random:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B1 + 0x6A09E667) & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)


def value_noise(rng, width, height, spacing, amplitude):
    columns = width // spacing + 2
    rows = height // spacing + 2
    nodes = [[rng.between(-amplitude, amplitude) for _ in range(columns)] for _ in range(rows)]
    area = spacing * spacing
    plane = []
    for y in range(height):
        j, fy = divmod(y, spacing)
        for x in range(width):
            i, fx = divmod(x, spacing)
            top = nodes[j][i] * (spacing - fx) + nodes[j][i + 1] * fx
            bottom = nodes[j + 1][i] * (spacing - fx) + nodes[j + 1][i + 1] * fx
            plane.append((top * (spacing - fy) + bottom * fy) // area)
    return plane


def natural_image(width, height, seed):
    """Gradients, smooth and fine texture and a few sharp-edged shapes, different in each channel."""
    rng = Random(seed)
    planes = []
    for _ in range(3):
        base = rng.between(200, 600)
        slope_x = rng.between(-300, 300)
        slope_y = rng.between(-300, 300)
        coarse = value_noise(rng, width, height, 16, 120)
        fine = value_noise(rng, width, height, 4, 40)
        plane = []
        for y in range(height):
            for x in range(width):
                k = y * width + x
                plane.append(base + slope_x * x // width + slope_y * y // height + coarse[k] + fine[k]
                             + rng.between(-12, 12))
        planes.append(plane)

    # shapes
    for _ in range(4):
        offsets = [rng.between(-250, 250) for _ in range(3)]
        left = rng.below(width)
        top = rng.below(height)
        right = left + rng.between(2, max(3, width // 3))
        bottom = top + rng.between(2, max(3, height // 2))
        for y in range(top, min(bottom, height)):
            for x in range(left, min(right, width)):
                for c in range(3):
                    planes[c][y * width + x] += offsets[c]
    for _ in range(3):
        offsets = [rng.between(-250, 250) for _ in range(3)]
        cx = rng.below(width)
        cy = rng.below(height)
        radius = rng.between(2, max(3, min(width, height) // 3))
        for y in range(height):
            for x in range(width):
                if (x - cx) ** 2 + (y - cy) ** 2 < radius * radius:
                    for c in range(3):
                        planes[c][y * width + x] += offsets[c]

    return [model.pack(tuple(min(max(planes[c][k], 0), 1023) for c in range(3))) for k in range(width * height)]


def vertical_ramp(width, height):
    pixels = []
    for y in range(height):
        value = y * 1023 // (height - 1)
        channels = (value, 64 + value * 3 // 4, 512 + value // 2)
        pixels.extend([model.pack(tuple(min(c, 1023) for c in channels))] * width)
    return pixels


# meshes

def raw_vertex(pixels):
    return min(max(math.floor((pixels + model.OFFSET_PIXELS) * 16 + 0.5), 0), 0xFFFF)


def build_mesh(mapping):
    """Vertices of a display-to-source mapping, saturated to the 16-bit range where they leave it."""
    mesh = []
    for j in range(model.MESH_VERTICES):
        row = []
        for i in range(model.MESH_VERTICES):
            u, v = mapping(128 * i, 128 * j)
            row.append((raw_vertex(u), raw_vertex(v)))
        mesh.append(row)
    return mesh


def sin_cos(degrees):
    # series rather than the maths library, so that every platform writes the same vertices
    angle = degrees * 3.141592653589793 / 180
    sine = 0.0
    cosine = 0.0
    term_sine = angle
    term_cosine = 1.0
    for k in range(10):
        sine += term_sine
        cosine += term_cosine
        term_sine *= -angle * angle / ((2 * k + 2) * (2 * k + 3))
        term_cosine *= -angle * angle / ((2 * k + 1) * (2 * k + 2))
    return sine, cosine


def lens_mapping(disp_width, disp_height, centre, scale_u, scale_v, barrel=0.0, tilt=0.0):
    """Display centre onto a source centre with scales, a radial term and a rotation of the rows."""
    sine, cosine = sin_cos(tilt)
    norm = (disp_width / 2) ** 2

    def mapping(x, y):
        dx = x - disp_width / 2
        dy = y - disp_height / 2
        factor = 1 + barrel * (dx * dx + dy * dy) / norm
        du = scale_u * dx * factor
        dv = scale_v * dy * factor
        return centre[0] + du * cosine - dv * sine, centre[1] + du * sine + dv * cosine

    return mapping


def affine_mapping(scale_u, scale_v, shift_u=0.0, shift_v=0.0):
    return lambda x, y: (x * scale_u + shift_u, y * scale_v + shift_v)


def zigzag_mapping(scale_u, shift_u, scale_v, shift_v, climb, phase):
    """Rows that climb and fall by climb source rows across alternate mesh cells."""
    def mapping(x, y):
        rise = climb * (((x // 128) + phase) % 2)
        return x * scale_u + shift_u, y * scale_v + shift_v + rise

    return mapping


def mesh_geometry(mesh, width, height):
    """Largest source step between neighbouring display pixels, in level-0 pixels, and largest row tilt in degrees."""
    unit = 1 << model.FRACTION_BITS
    step = 0.0
    tilt = 0.0
    for y in range(height + 1):
        for x in range(width + 1):
            u, v = model.mesh_coordinate(mesh, x, y)
            if x < width:
                u1, v1 = model.mesh_coordinate(mesh, x + 1, y)
                step = max(step, math.hypot(u1 - u, v1 - v) / unit)
            if y < height:
                u1, v1 = model.mesh_coordinate(mesh, x, y + 1)
                step = max(step, math.hypot(u1 - u, v1 - v) / unit)
            if x % 16 == 0 and x + 16 <= width:
                u1, v1 = model.mesh_coordinate(mesh, x + 16, y)
                tilt = max(tilt, abs(math.degrees(math.atan2(v1 - v, u1 - u))))
    return step, tilt


# cases

@dataclass
class Frame:
    gaze: tuple
    source_seeds: tuple


@dataclass
class Case:
    name: str
    cam: tuple
    disp: tuple
    mappings: tuple
    frames: list
    radius0: int = 64
    radius1: int = 160
    inner0: int = 32
    inner1: int = 96
    cam_frames: int = 1
    cam_seed: int = 1
    source: str = "natural"
    magnifying: bool = True
    max_tilt: float = 5.0
    expect_split_128: bool = False
    source_row: int = 0
    expect: dict = field(default_factory=dict)


def workload_cases():
    cases = []

    cases.append(Case(
        name="workload",
        cam=(128, 64),
        disp=(512, 32),
        mappings=(lens_mapping(512, 32, (64.0, 32.0), 0.2232, 0.875, barrel=0.05, tilt=2.0),
                  lens_mapping(512, 32, (62.5, 33.25), 0.2210, 0.860, barrel=0.06, tilt=-1.5)),
        frames=[Frame(gaze=((256, 16), (288, 12)), source_seeds=(101, 102))],
        cam_seed=11,
    ))

    cases.append(Case(
        name="tilt5",
        cam=(128, 64),
        disp=(768, 16),
        mappings=(lens_mapping(768, 16, (64.0, 32.0), 0.15625, 0.9, tilt=5.0),
                  lens_mapping(768, 16, (63.5, 31.5), 0.15625, 0.9, tilt=-5.0)),
        frames=[Frame(gaze=((384, 8), (384, 8)), source_seeds=(201, 202))],
        radius0=384,
        inner0=192,
        radius1=512,
        inner1=384,
        cam_seed=21,
        max_tilt=5.1,
    ))

    cases.append(Case(
        name="ramp",
        cam=(256, 32),
        disp=(256, 32),
        mappings=(affine_mapping(1.0, 1.0), affine_mapping(1.0, 1.0, 0.5, 0.25)),
        frames=[Frame(gaze=((2000, 2000), (4000, 100)), source_seeds=(0, 0))],
        cam_seed=31,
        source="ramp",
    ))

    cases.append(Case(
        name="zoom_out",
        cam=(128, 32),
        disp=(512, 32),
        mappings=(affine_mapping(0.25 * 1.04, 1.04), affine_mapping(0.25 * 1.08, 1.08, -6.0, -3.0)),
        frames=[Frame(gaze=((256, 16), (256, 16)), source_seeds=(401, 402))],
        cam_seed=41,
        magnifying=False,
    ))

    cases.append(Case(
        name="gaze_edge",
        cam=(128, 32),
        disp=(512, 16),
        mappings=(lens_mapping(512, 16, (64.0, 16.0), 0.2232, 0.875, barrel=0.05, tilt=1.0),
                  lens_mapping(512, 16, (64.0, 16.0), 0.2232, 0.875, barrel=0.05, tilt=-1.0)),
        frames=[Frame(gaze=((256, 8), (511, 0)), source_seeds=(501, 502))],
        radius0=6,
        radius1=40,
        inner0=1,
        inner1=12,
        cam_seed=51,
    ))

    cases.append(Case(
        name="small",
        cam=(32, 8),
        disp=(256, 4),
        mappings=(lens_mapping(256, 4, (16.0, 4.0), 0.105, 0.875, barrel=0.03, tilt=1.0),
                  lens_mapping(256, 4, (15.5, 4.0), 0.105, 0.875, barrel=0.03, tilt=-1.0)),
        frames=[Frame(gaze=((128, 2), (100, 1)), source_seeds=(601, 602))],
        cam_frames=2,
        cam_seed=61,
    ))

    cases.append(Case(
        name="switch",
        cam=(32, 8),
        disp=(512, 16),
        mappings=(lens_mapping(512, 16, (16.0, 4.0), 0.0525, 0.4, barrel=0.04, tilt=1.0),
                  lens_mapping(512, 16, (16.0, 4.0), 0.0525, 0.4, barrel=0.04, tilt=-1.0)),
        frames=[Frame(gaze=((256, 8), (256, 8)), source_seeds=(701, 702)),
                Frame(gaze=((128, 4), (400, 12)), source_seeds=(711, 712))],
        cam_seed=71,
    ))

    cases.append(Case(
        name="column1024",
        cam=(1120, 8),
        disp=(256, 4),
        mappings=(affine_mapping(1.0, 1.0, 960.0, 2.0), affine_mapping(1.0, 1.0, 900.5, 1.5)),
        frames=[Frame(gaze=((128, 2), (128, 2)), source_seeds=(801, 802))],
        cam_seed=81,
        expect_split_128=True,
    ))

    cases.append(Case(
        name="steep",
        cam=(128, 64),
        disp=(1280, 8),
        mappings=(zigzag_mapping(0.09, 4.0, 0.5, 12.0, 40.0, 0),
                  zigzag_mapping(0.088, 6.0, 0.3, 14.0, 29.5, 1)),
        frames=[Frame(gaze=((600, 4), (960, 4)), source_seeds=(901, 902))],
        radius0=200,
        inner0=100,
        radius1=400,
        inner1=200,
        cam_frames=0,
        max_tilt=75.0,
        expect={0: {"chunk": 4, "late_splits": 1},
                3: {"chunk": 4, "late_splits": 1, "slot_end": 1, "parity_turns": 1}},
    ))

    cases.append(Case(
        name="tall",
        cam=(32, 2048),
        disp=(256, 8),
        mappings=(affine_mapping(0.12, 1.0, 0.5, 2040.0),
                  lens_mapping(256, 8, (16.0, 2044.0), 0.115, 1.25, tilt=3.0)),
        frames=[Frame(gaze=((128, 4), (64, 2)), source_seeds=(1001, 1002))],
        cam_frames=0,
        magnifying=False,
        source_row=1984,
        expect={0: {"row": 512, "bottom": 2}, 1: {"row": 512, "bottom": 2}, 2: {"row": 512, "bottom": 2},
                3: {"bottom": 2}},
    ))

    return cases


def source_image(case, seed):
    width, height = case.cam
    if case.source == "ramp":
        return vertical_ramp(width, height)
    return natural_image(width, height, seed)


def eye_config(case, frame, eye, wb):
    return model.EyeConfig(
        disp_width=case.disp[0],
        disp_height=case.disp[1],
        gaze=frame.gaze[eye],
        radius0=case.radius0,
        radius1=case.radius1,
        scale0=model.scale_for(case.radius0, case.inner0, wb),
        scale1=model.scale_for(case.radius1, case.inner1, wb),
    )


def params_words(case, frame, wb):
    scale0 = model.scale_for(case.radius0, case.inner0, wb)
    scale1 = model.scale_for(case.radius1, case.inner1, wb)
    if scale0 > 0xFFFF or scale1 > 0xFFFF:
        raise ValueError(f"{case.name}: a scale does not fit 16 bits")
    (g0x, g0y), (g1x, g1y) = frame.gaze
    return [case.cam[0], case.cam[1], case.disp[0], case.disp[1], g0x, g0y, g1x, g1y,
            case.radius0, case.radius1, scale0, scale1, wb, case.cam_frames, case.source_row, 0]


def write_hex(path, case, values, digits):
    lines = [f"// generated by model/gen_cases.py, case {case.name}"]
    lines.extend(f"{value:0{digits}x}" for value in values)
    path.write_text("\n".join(lines) + "\n")


def check_geometry(case, eye, mesh):
    step, tilt = mesh_geometry(mesh, *case.disp)
    if case.magnifying and step > 1.0:
        raise ValueError(f"{case.name} eye {eye}: {step:.3f} source pixels per display pixel")
    if tilt > case.max_tilt:
        raise ValueError(f"{case.name} eye {eye}: rows tilted by {tilt:.2f} degrees")
    return step, tilt


def check_chunks(case, eye, levels, mesh, cfg, wb):
    sizes, split_rows = model.check_footprints(levels, mesh, cfg, wb)
    clamped = [key for key, size in sizes.items() if size == 0]
    if clamped:
        raise ValueError(f"{case.name} eye {eye}: chunks (row, chunk, level) need the clamp: {clamped[:8]}")
    if bool(split_rows) != case.expect_split_128:
        raise ValueError(f"{case.name} eye {eye}: {len(split_rows)} level-0 rows reach across group 128")
    for key in sizes:
        if key[2] == 0:
            runs = model.requests(model.footprint(levels, mesh, 0, key[0], key[1] * 128, key[1] * 128 + 128, wb), 0)
            for _, group, beats in runs:
                if group < model.LEVEL0_RUN_LIMIT_GROUP < group + beats:
                    raise ValueError(f"{case.name} eye {eye}: a level-0 run crosses group 128")
    return min(sizes.values()), len(split_rows)


def slice_reach(levels, mesh, cfg, wb):
    """The figures of one frame of each slice of an eye, as the model's README names them."""
    chunks = cfg.disp_width // model.CHUNK_PIXELS // 2
    result = []
    for half in range(2):
        facts = {"chunk": -1, "late_splits": 0, "slot_end": 0, "parity_turns": 0, "row": -1, "bottom": 0}
        parities = []
        count = 0
        for y in range(cfg.disp_height):
            for index in range(chunks):
                chunk = half * chunks + index
                if not model.gaze_chunk(y, chunk, cfg.gaze, cfg.radius0):
                    continue
                facts["chunk"] = max(facts["chunk"], index)
                x_start = chunk * model.CHUNK_PIXELS
                run_first = index == 0 or not model.gaze_chunk(y, chunk - 1, cfg.gaze, cfg.radius0)
                for first, size in model.pieces(levels, mesh, 0, y, x_start, wb):
                    count += 1
                    whole = model.CHUNK_PIXELS if first == 0 else first & -first
                    if size < whole and (first > 0 or not run_first):
                        facts["late_splits"] += 1
                    rows = model.footprint(levels, mesh, 0, y, x_start + first, x_start + first + size, wb)
                    facts["row"] = max([facts["row"], *rows])
                    parities.extend(row & 1 for row, _, _ in model.requests(rows, 0))
        facts["slot_end"] = count % 4
        facts["parity_turns"] = sum(parities[k] != parities[k + 16] for k in range(len(parities) - 16))

        # coarse rows below the image
        x_start = half * chunks * model.CHUNK_PIXELS
        x_end = x_start + chunks * model.CHUNK_PIXELS
        for level in (1, 2):
            height = levels[level].height
            for y in range(cfg.disp_height):
                positions = model.sample_positions(level, y, x_start, x_end)
                if any(split_row(mesh, x, row, level, wb) + 1 >= height for x, row in positions):
                    facts["bottom"] += 1
                    break
        result.append(facts)
    return result


def split_row(mesh, x, y, level, wb):
    return model.split_coordinate(model.level_coordinate(model.mesh_coordinate(mesh, x, y)[1], level, wb), wb)[0]


def check_reach(case, eye, reach):
    for half, facts in enumerate(reach):
        for key, least in case.expect.get(2 * eye + half, {}).items():
            if facts[key] < least:
                raise ValueError(f"{case.name} slice {2 * eye + half}: {key} {facts[key]}, the case needs {least}")


def check_window(case, eye, levels, mesh, cfg, wb):
    """Every sample's upper neighbour row lies in the stored rows of the source."""
    if case.source_row == 0:
        return
    for level in range(model.LEVELS):
        first = case.source_row >> level
        for y in range(cfg.disp_height + 1):
            for x in range(cfg.disp_width + 1):
                if split_row(mesh, x, y, level, wb) < first:
                    raise ValueError(f"{case.name} eye {eye}: ({x}, {y}) samples level {level} above row {first}")


def generate(case, out_dir, wb):
    started = time.time()
    folder = out_dir / case.name
    folder.mkdir(parents=True, exist_ok=True)
    width, height = case.cam
    summary = []

    for index, frame in enumerate(case.frames):
        suffix = "" if index == 0 else f"_f{index}"
        write_hex(folder / f"params{suffix}.hex", case, params_words(case, frame, wb), 8)

    if case.source_row % 4 or not 0 <= case.source_row < height:
        raise ValueError(f"{case.name}: the source window starts at row {case.source_row}")

    for eye in range(2):
        camera = []
        for k in range(case.cam_frames):
            camera.extend(natural_image(width, height, case.cam_seed + 1000 * eye + k))
        write_hex(folder / f"cam{eye}.hex", case, camera, 8)
        if camera:
            for level, pixels in enumerate(model.pyramid(camera[-width * height:], width, height)):
                write_hex(folder / f"pyr{eye}_l{level}.hex", case, pixels.pixels, 8)

        mesh = build_mesh(case.mappings[eye])
        write_hex(folder / f"mesh{eye}.hex", case, model.mesh_to_words(mesh), 32)
        step, tilt = check_geometry(case, eye, mesh)

        for index, frame in enumerate(case.frames):
            source_name = f"src{eye}" if index == 0 else f"src{eye}_b{index}"
            suffix = "" if index == 0 else f"_f{index}"
            levels = model.pyramid(source_image(case, frame.source_seeds[eye]), width, height)
            for level in range(model.LEVELS):
                stored = levels[level].pixels[(case.source_row >> level) * (width >> level):]
                write_hex(folder / f"{source_name}_l{level}.hex", case, stored, 8)
            cfg = eye_config(case, frame, eye, wb)
            piece, split_rows = check_chunks(case, eye, levels, mesh, cfg, wb)
            check_window(case, eye, levels, mesh, cfg, wb)
            reach = slice_reach(levels, mesh, cfg, wb)
            check_reach(case, eye, reach)
            display = model.render_eye(levels, mesh, cfg, wb)
            write_hex(folder / f"disp{eye}{suffix}.hex", case, display, 8)
            summary.append(f"eye {eye} frame {index}: step {step:.3f} tilt {tilt:.2f} piece {piece}"
                           + (f" split-128 rows {split_rows}" if split_rows else ""))
            for half, facts in enumerate(reach):
                summary.append(f"  slice {2 * eye + half}: " + " ".join(f"{k} {v}" for k, v in facts.items()))

    print(f"{case.name}: camera {width} x {height} x {case.cam_frames}, display {case.disp[0]} x {case.disp[1]}, "
          f"{time.time() - started:.1f} s")
    for line in summary:
        print(f"  {line}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of the blender from the model.")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    parser.add_argument("--weight-bits", type=int, default=None, help="WEIGHT_BITS, default from the package")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args(argv)
    wb = args.weight_bits if args.weight_bits is not None else model.read_weight_bits()

    cases = workload_cases()
    known = {case.name for case in cases}
    unknown = [name for name in args.cases if name not in known]
    if unknown:
        parser.error(f"unknown cases {unknown}, known {sorted(known)}")

    started = time.time()
    for case in cases:
        if not args.cases or case.name in args.cases:
            generate(case, args.out, wb)
    print(f"all: {time.time() - started:.1f} s, WEIGHT_BITS {wb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
