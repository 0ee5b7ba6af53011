import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "fpb_pkg.sv"

TAPS = (1, 4, 6, 4, 1)
LEVELS = 3
MESH_VERTICES = 32
MESH_WORDS = 256
MESH_PITCH_LOG2 = 7
CHUNK_PIXELS = 128
MIN_PIECE_PIXELS = 16
OFFSET_PIXELS = 1024
FRACTION_BITS = 18
GROUP_PIXELS = 8
LEVEL0_RUN_LIMIT_GROUP = 128
RUN_BEATS = 16
SLOT_ROWS = 16
SLOT_BEATS = {0: 64, 1: 32, 2: 32}


def read_weight_bits(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+WEIGHT_BITS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no WEIGHT_BITS in {path}")
    return int(match.group(1))


# pixel channels

def unpack(pixel):
    return ((pixel >> 20) & 1023, (pixel >> 10) & 1023, pixel & 1023)


def pack(channels):
    red, green, blue = channels
    return (red << 20) | (green << 10) | blue


@dataclass
class Level:
    width: int
    height: int
    pixels: list

    def at(self, column, row):
        return self.pixels[row * self.width + column]


# pyramid

def clamp(n, size):
    return min(max(n, 0), size - 1)


def horizontal_pass(pixels, width, height):
    """Rows of 13-bit sums per channel, as held in the row-window SRAMs."""
    rows = []
    for r in range(height):
        line = [unpack(p) for p in pixels[r * width:(r + 1) * width]]
        sums = []
        for i in range(width // 2):
            taps = [line[clamp(2 * i + k, width)] for k in range(-2, 3)]
            sums.append(tuple(sum(c * t[ch] for c, t in zip(TAPS, taps)) >> 1 for ch in range(3)))
        rows.append(sums)
    return rows


def vertical_pass(rows, height):
    width = len(rows[0])
    pixels = []
    for j in range(height // 2):
        taps = [rows[clamp(2 * j + k, height)] for k in range(-2, 3)]
        for i in range(width):
            pixels.append(pack(tuple((sum(c * t[i][ch] for c, t in zip(TAPS, taps)) + 64) >> 7 for ch in range(3))))
    return pixels


def reduce_level(level):
    rows = horizontal_pass(level.pixels, level.width, level.height)
    return Level(level.width // 2, level.height // 2, vertical_pass(rows, level.height))


def pyramid(image, width, height):
    levels = [Level(width, height, list(image))]
    for _ in range(1, LEVELS):
        levels.append(reduce_level(levels[-1]))
    return levels


# mesh

def mesh_from_words(words):
    mesh = [[None] * MESH_VERTICES for _ in range(MESH_VERTICES)]
    for j in range(MESH_VERTICES):
        for i in range(MESH_VERTICES):
            vertex = (words[8 * j + i // 4] >> (32 * (i % 4))) & 0xFFFFFFFF
            mesh[j][i] = (vertex & 0xFFFF, vertex >> 16)
    return mesh


def mesh_to_words(mesh):
    words = [0] * MESH_WORDS
    for j in range(MESH_VERTICES):
        for i in range(MESH_VERTICES):
            u, v = mesh[j][i]
            words[8 * j + i // 4] |= ((v << 16) | u) << (32 * (i % 4))
    return words


def mesh_coordinate(mesh, x, y):
    """P = (u, v) of display position (x, y), unsigned, units of 2^-18 pixel, offset by 1024 pixels."""
    cx = x >> MESH_PITCH_LOG2
    cy = y >> MESH_PITCH_LOG2
    fx = x & 127
    fy = y & 127
    result = []
    for k in range(2):
        a = mesh[cy][cx][k] * (128 - fy) + mesh[cy + 1][cx][k] * fy
        b = mesh[cy][cx + 1][k] * (128 - fy) + mesh[cy + 1][cx + 1][k] * fy
        result.append(a * (128 - fx) + b * fx)
    return tuple(result)


def level_coordinate(p, level, wb):
    return (p >> (FRACTION_BITS + level - wb)) - (OFFSET_PIXELS << (wb - level))


def split_coordinate(s, wb):
    return s >> wb, s & ((1 << wb) - 1)


def neighbourhood(mesh, x, y, level, width, height, wb):
    """Clamped columns (i, i + 1), rows (j, j + 1) and fractions f, g of a sample."""
    pu, pv = mesh_coordinate(mesh, x, y)
    i, f = split_coordinate(level_coordinate(pu, level, wb), wb)
    j, g = split_coordinate(level_coordinate(pv, level, wb), wb)
    columns = (clamp(i, width), clamp(i + 1, width))
    rows = (clamp(j, height), clamp(j + 1, height))
    return columns, rows, f, g


# bilinear filter

def bilinear(p00, p10, p01, p11, f, g, wb):
    n = 1 << wb
    top = p00 * (n - f) + p10 * f
    bottom = p01 * (n - f) + p11 * f
    return (top * (n - g) + bottom * g + n * n // 2) >> (2 * wb)


def sample(levels, level, mesh, x, y, wb):
    """S of level L at display position (x, y), as channels."""
    source = levels[level]
    columns, rows, f, g = neighbourhood(mesh, x, y, level, source.width, source.height, wb)
    p00 = unpack(source.at(columns[0], rows[0]))
    p10 = unpack(source.at(columns[1], rows[0]))
    p01 = unpack(source.at(columns[0], rows[1]))
    p11 = unpack(source.at(columns[1], rows[1]))
    return tuple(bilinear(p00[c], p10[c], p01[c], p11[c], f, g, wb) for c in range(3))


# blend weights

def weight(x, y, gaze, radius, scale, wb):
    d = (x - gaze[0]) ** 2 + (y - gaze[1]) ** 2
    if d >= radius * radius:
        return 0
    return min(1 << wb, ((radius * radius - d) * scale) >> 16)


def scale_for(radius, inner_radius, wb):
    return (1 << (16 + wb)) // (radius * radius - inner_radius * inner_radius)


# collapse

@dataclass
class EyeConfig:
    disp_width: int
    disp_height: int
    gaze: tuple
    radius0: int
    radius1: int
    scale0: int
    scale1: int


def up(grid, a, b):
    """Upsampled value at fine position (t a, t b) of a coarse grid held as grid[row][column]."""
    a0 = a >> 1
    b0 = b >> 1
    a1 = a0 + (a & 1)
    b1 = b0 + (b & 1)
    corners = (grid[b0][a0], grid[b0][a1], grid[b1][a0], grid[b1][a1])
    return tuple((sum(corner[c] for corner in corners) + 2) >> 2 for c in range(3))


def blend(w, fine, coarse, wb):
    n = 1 << wb
    return tuple((w * fine[c] + (n - w) * coarse[c] + n // 2) >> wb for c in range(3))


def collapse(levels, mesh, cfg, wb):
    """The C2, C1 and C0 grids of an eye as lists of rows of channel tuples."""
    width = cfg.disp_width
    height = cfg.disp_height

    c2 = [[sample(levels, 2, mesh, 4 * a, 4 * b, wb) for a in range(width // 4 + 1)]
          for b in range(height // 4 + 1)]

    c1 = []
    for b in range(height // 2 + 1):
        row = []
        for a in range(width // 2 + 1):
            coarse = up(c2, a, b)
            w1 = weight(2 * a, 2 * b, cfg.gaze, cfg.radius1, cfg.scale1, wb)
            fine = sample(levels, 1, mesh, 2 * a, 2 * b, wb) if w1 else coarse
            row.append(blend(w1, fine, coarse, wb))
        c1.append(row)

    # a zero weight returns up(C1) exactly, so S0 is taken only where it counts
    c0 = []
    for y in range(height):
        row = []
        for x in range(width):
            coarse = up(c1, x, y)
            w0 = weight(x, y, cfg.gaze, cfg.radius0, cfg.scale0, wb)
            fine = sample(levels, 0, mesh, x, y, wb) if w0 else coarse
            row.append(blend(w0, fine, coarse, wb))
        c0.append(row)

    return c2, c1, c0


def render_eye(levels, mesh, cfg, wb):
    c0 = collapse(levels, mesh, cfg, wb)[2]
    return [pack(value) for row in c0 for value in row]


# display port

def display_beats(display, width, height):
    """(tdata, tlast, tuser) of every beat of an eye's frame."""
    half = width // 2
    beats = []
    for y in range(height):
        for k in range(half):
            data = display[y * width + k] | (display[y * width + half + k] << 32)
            beats.append((data, int(k == half - 1), int(y == 0 and k == 0)))
    return beats


# footprints

def gaze_chunk(row, chunk, gaze, radius):
    row_in = abs(row - gaze[1]) < radius
    left = chunk * CHUNK_PIXELS
    return row_in and left < gaze[0] + radius and left + CHUNK_PIXELS > gaze[0] - radius


def sample_positions(level, y, x_start, x_end):
    """Display positions sampled at a level for pass y over columns [x_start, x_end).

    Levels 1 and 2 include the coarse point at x_end, which the piece needs for its horizontal upsampling.
    """
    if level == 0:
        return [(x, y) for x in range(x_start, x_end)]
    step = 1 << level
    row = step * -(-y // step)
    return [(x, row) for x in range(x_start, x_end + 1, step)]


def footprint(levels, mesh, level, y, x_start, x_end, wb):
    """Source row -> (first group, last group) touched by the samples of a piece of pass y."""
    source = levels[level]
    rows = {}
    for x, row in sample_positions(level, y, x_start, x_end):
        columns, source_rows, _, _ = neighbourhood(mesh, x, row, level, source.width, source.height, wb)
        first = columns[0] // GROUP_PIXELS
        last = columns[1] // GROUP_PIXELS
        for r in source_rows:
            old = rows.get(r)
            rows[r] = (first, last) if old is None else (min(old[0], first), max(old[1], last))
    return rows


def requests(rows, level):
    """Runs (row, group, beats) in which a footprint is fetched."""
    runs = []
    for row in sorted(rows):
        group, last = rows[row]
        while group <= last:
            end = min(last, group + RUN_BEATS - 1)
            if level == 0 and group < LEVEL0_RUN_LIMIT_GROUP <= end:
                end = LEVEL0_RUN_LIMIT_GROUP - 1
            runs.append((row, group, end - group + 1))
            group = end + 1
    return runs


def slot_fits(rows, level):
    if len(rows) > SLOT_ROWS:
        return False
    if level == 0:
        for parity in range(2):
            beats = sum(last - first + 1 for r, (first, last) in rows.items() if r & 1 == parity)
            if beats > SLOT_BEATS[0]:
                return False
        return True
    return sum(last - first + 1 for first, last in rows.values()) <= SLOT_BEATS[level]


def piece_size(levels, mesh, level, y, x_start, wb):
    """Smallest piece, 128 down to 16 pixels, into which a chunk splits at a level, or 0 if it needs the clamp."""
    size = CHUNK_PIXELS
    while size >= MIN_PIECE_PIXELS:
        pieces = range(x_start, x_start + CHUNK_PIXELS, size)
        if all(slot_fits(footprint(levels, mesh, level, y, x, x + size, wb), level) for x in pieces):
            return size
        size //= 2
    return 0


def pieces(levels, mesh, level, y, x_start, wb):
    """Pieces (first pixel, size) of a chunk at a level, in the order in which they are fetched.

    A piece whose footprint does not fit a slot is halved, down to 16 pixels. The next piece starts where the last one
    ended, as large as the alignment of its start allows.
    """
    result = []
    first = 0
    while first < CHUNK_PIXELS:
        size = CHUNK_PIXELS if first == 0 else first & -first
        while size > MIN_PIECE_PIXELS and not slot_fits(
                footprint(levels, mesh, level, y, x_start + first, x_start + first + size, wb), level):
            size //= 2
        result.append((first, size))
        first += size
    return result


def check_footprints(levels, mesh, cfg, wb):
    """Piece sizes of every chunk of an eye at each level, and the level-0 rows whose run is split at group 128."""
    sizes = {}
    split_rows = []
    for y in range(cfg.disp_height):
        for chunk in range(cfg.disp_width // CHUNK_PIXELS):
            x_start = chunk * CHUNK_PIXELS
            for level in range(LEVELS):
                if level == 0 and not gaze_chunk(y, chunk, cfg.gaze, cfg.radius0):
                    continue
                sizes[(y, chunk, level)] = piece_size(levels, mesh, level, y, x_start, wb)
            if gaze_chunk(y, chunk, cfg.gaze, cfg.radius0):
                rows = footprint(levels, mesh, 0, y, x_start, x_start + CHUNK_PIXELS, wb)
                for row, (first, last) in sorted(rows.items()):
                    if first < LEVEL0_RUN_LIMIT_GROUP <= last:
                        split_rows.append((y, chunk, row))
    return sizes, split_rows


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def eye_config(params, eye):
    return EyeConfig(
        disp_width=params[2],
        disp_height=params[3],
        gaze=(params[4 + 2 * eye], params[5 + 2 * eye]),
        radius0=params[8],
        radius1=params[9],
        scale0=params[10],
        scale1=params[11],
    )


def case_levels(case, prefix, params):
    width, height, first_row = params[0], params[1], params[14]
    levels = []
    for level in range(LEVELS):
        pixels = read_hex(case / f"{prefix}_l{level}.hex")
        # rows above the stored window are never sampled, and zeros stand in for them
        missing = [0] * ((first_row >> level) * (width >> level))
        levels.append(Level(width >> level, height >> level, missing + pixels))
    return levels


def case_eye(case, eye, frame):
    suffix = "" if frame == 0 else f"_f{frame}"
    source = f"src{eye}" if frame == 0 else f"src{eye}_b{frame}"
    params = read_hex(case / f"params{suffix}.hex")
    levels = case_levels(case, source, params)
    mesh = mesh_from_words(read_hex(case / f"mesh{eye}.hex"))
    return params, levels, mesh, eye_config(params, eye), case / f"disp{eye}{suffix}.hex"


def frames_of(case):
    return [0, 1] if (case / "params_f1.hex").exists() else [0]


def command_render(args):
    case = Path(args.case)
    params, levels, mesh, cfg, _ = case_eye(case, args.eye, args.frame)
    display = render_eye(levels, mesh, cfg, args.weight_bits)
    text = "".join(f"{p:08x}\n" for p in display)
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


def command_check(args):
    case = Path(args.case)
    failures = 0
    params = read_hex(case / "params.hex")
    if params[12] != args.weight_bits:
        print(f"{case.name}: generated for WEIGHT_BITS {params[12]}, model runs with {args.weight_bits}")
        return 1

    for eye in range(2):
        camera = read_hex(case / f"cam{eye}.hex")
        frame_pixels = params[0] * params[1]
        if len(camera) != params[13] * frame_pixels:
            print(f"{case.name}: cam{eye} holds {len(camera)} pixels, not {params[13]} frames")
            failures += 1
        if params[13] > 0:
            last = camera[(params[13] - 1) * frame_pixels:params[13] * frame_pixels]
            built = pyramid(last, params[0], params[1])
            for level in range(LEVELS):
                if built[level].pixels != read_hex(case / f"pyr{eye}_l{level}.hex"):
                    print(f"{case.name}: pyr{eye}_l{level} differs from the model")
                    failures += 1

        for frame in frames_of(case):
            _, levels, mesh, cfg, expected = case_eye(case, eye, frame)
            if render_eye(levels, mesh, cfg, args.weight_bits) != read_hex(expected):
                print(f"{case.name}: {expected.name} differs from the model")
                failures += 1

    print(f"{case.name}: {'FAIL' if failures else 'ok'}")
    return 1 if failures else 0


def command_diff(args):
    case = Path(args.case)
    _, levels, mesh, cfg, _ = case_eye(case, args.eye, args.frame)
    wb = args.weight_bits
    c2, c1, c0 = collapse(levels, mesh, cfg, wb)
    actual = read_hex(args.actual)
    width = cfg.disp_width
    expected = [pack(value) for row in c0 for value in row]
    if len(actual) != len(expected):
        print(f"{len(actual)} pixels, expected {len(expected)}")

    mismatches = [k for k in range(min(len(actual), len(expected))) if actual[k] != expected[k]]
    for k in mismatches[:args.limit]:
        x, y = k % width, k // width
        w0 = weight(x, y, cfg.gaze, cfg.radius0, cfg.scale0, wb)
        s0 = sample(levels, 0, mesh, x, y, wb)
        print(f"({x}, {y}) got {unpack(actual[k])} expected {unpack(expected[k])}"
              f" w0 {w0} S0 {s0} up(C1) {up(c1, x, y)}")
    print(f"{len(mismatches)} of {len(expected)} pixels differ")
    return 1 if mismatches or len(actual) != len(expected) else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact model of the foveated passthrough blender.")
    parser.add_argument("--weight-bits", type=int, default=None, help="WEIGHT_BITS, default from the package")
    commands = parser.add_subparsers(dest="command", required=True)

    render = commands.add_parser("render", help="render one eye of a case to hex")
    render.add_argument("case")
    render.add_argument("eye", type=int, choices=(0, 1))
    render.add_argument("--frame", type=int, default=0, choices=(0, 1))
    render.add_argument("--output", "-o")
    render.set_defaults(run=command_render)

    check = commands.add_parser("check", help="recompute a case's expected files and compare")
    check.add_argument("case")
    check.set_defaults(run=command_check)

    diff = commands.add_parser("diff", help="compare a display dump of one eye with the model")
    diff.add_argument("case")
    diff.add_argument("eye", type=int, choices=(0, 1))
    diff.add_argument("actual")
    diff.add_argument("--frame", type=int, default=0, choices=(0, 1))
    diff.add_argument("--limit", type=int, default=20)
    diff.set_defaults(run=command_diff)

    args = parser.parse_args(argv)
    if args.weight_bits is None:
        args.weight_bits = read_weight_bits()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
