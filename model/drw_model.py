#!/usr/bin/env python3
"""Bukoba-DRW reference model"""

import argparse
import os
import random
import sys

PLANES = ("luma", "cb", "cr")
STRUCT_FRAME = 0
STRUCT_TOP = 1
STRUCT_BOTTOM = 2


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


def decimate_line(samples, coef):
    outer, middle, inner = coef
    count = len(samples)

    def at(index):
        return samples[min(max(index, 0), count - 1)]

    result = []
    for j in range(count // 2):
        total = outer * (at(2 * j - 2) + at(2 * j + 3))
        total += middle * (at(2 * j - 1) + at(2 * j + 2))
        total += inner * (at(2 * j) + at(2 * j + 1))
        result.append(clip((total + 64) >> 7))
    return result


def decimate_plane(plane, horizontal, vertical):
    rows = [decimate_line(line, horizontal) for line in plane]
    columns = [decimate_line([row[x] for row in rows], vertical) for x in range(len(rows[0]))]
    return [[columns[x][y] for x in range(len(columns))] for y in range(len(columns[0]))]


class Config:
    """Register values of one picture, as software writes them"""

    def __init__(self, width_mb, height_mb, bases, pitches, coef_sets):
        self.width_mb = width_mb
        self.height_mb = height_mb
        self.bases = bases
        self.pitches = pitches
        self.coef_sets = coef_sets

    def words(self):
        size = (self.width_mb - 1) | ((self.height_mb - 1) << 16)
        result = [size, *self.bases, *self.pitches]
        for horizontal, vertical in self.coef_sets:
            result.append(pack_coef(horizontal))
            result.append(pack_coef(vertical))
        return result


def pack_coef(coef):
    outer, middle, inner = coef
    return (outer & 0xFF) | ((middle & 0xFF) << 8) | ((inner & 0xFF) << 16)


def coef_set_index(plane, structure):
    structure = STRUCT_FRAME if structure == 3 else structure
    return (0 if plane == "luma" else 3) + structure


def plane_size(config, plane):
    scale = 16 if plane == "luma" else 8
    return config.width_mb * scale, config.height_mb * scale


def block_origin(plane, block, mb_col, mb_row):
    if plane == "luma":
        return 16 * mb_col + 8 * (block & 1), 16 * mb_row + 8 * (block >> 1)
    return 8 * mb_col, 8 * mb_row


def beats(config, structure, planes):
    """Beats of one picture in arrival order: (header, data)"""
    result = []
    for mb_row in range(config.height_mb):
        for mb_col in range(config.width_mb):
            for block in range(6):
                plane = "luma" if block < 4 else PLANES[block - 3]
                left, top = block_origin(plane, block, mb_col, mb_row)
                for row in range(8):
                    line = planes[plane][top + row]
                    data = 0
                    for column in range(8):
                        data |= line[left + column] << (8 * column)
                    header = block | (mb_col << 3) | (mb_row << 10) | (structure << 17)
                    header |= (1 if row == 0 else 0) << 19
                    result.append((header, data))
    return result


def writes(config, structure, planes):
    """Write requests of one picture: (address, data), sorted by address"""
    result = {}
    for index, plane in enumerate(PLANES):
        horizontal, vertical = config.coef_sets[coef_set_index(plane, structure)]
        output = decimate_plane(planes[plane], horizontal, vertical)
        base = config.bases[index]
        pitch = config.pitches[0 if plane == "luma" else 1]
        for line_index, line in enumerate(output):
            if structure == STRUCT_TOP:
                frame_line = 2 * line_index
            elif structure == STRUCT_BOTTOM:
                frame_line = 2 * line_index + 1
            else:
                frame_line = line_index
            for word in range(len(line) // 4):
                address = (base + frame_line * pitch + 4 * word) & 0xFFFFFFFF
                data = 0
                for position in range(4):
                    data |= line[4 * word + position] << (8 * position)
                if address in result:
                    raise ValueError(f"address {address:08x} written twice")
                result[address] = data
    return sorted(result.items())


def random_planes(config, generator, style):
    planes = {}
    for plane in PLANES:
        width, height = plane_size(config, plane)
        if style == "noise":
            planes[plane] = [[generator.randrange(256) for _ in range(width)] for _ in range(height)]
        elif style == "extremes":
            planes[plane] = [[generator.choice((0, 255)) for _ in range(width)] for _ in range(height)]
        else:
            planes[plane] = [[(3 * x + 5 * y + generator.randrange(16)) & 0xFF for x in range(width)]
                             for y in range(height)]
    return planes


def random_coef(generator):
    # mostly normalized sets, some with gain to reach the clip
    inner = generator.randrange(20, 80)
    middle = generator.randrange(-10, 40)
    outer = 64 - inner - middle
    if generator.random() < 0.15:
        outer += generator.randrange(-24, 25)
    return (outer, middle, inner)


def random_config(generator, width_mb, height_mb):
    luma_pitch = 8 * width_mb + 4 * generator.randrange(0, 4)
    chroma_pitch = 4 * width_mb + 4 * generator.randrange(0, 4)
    luma_base = 4 * generator.randrange(0, 1 << 20)
    cb_base = luma_base + luma_pitch * 16 * height_mb + 4 * generator.randrange(0, 64)
    cr_base = cb_base + chroma_pitch * 8 * height_mb + 4 * generator.randrange(0, 64)
    sets = [(random_coef(generator), random_coef(generator)) for _ in range(6)]
    return Config(width_mb, height_mb, [luma_base, cb_base, cr_base], [luma_pitch, chroma_pitch], sets)


def wrap_config(generator, width_mb, height_mb, structure, pitches, luma_base):
    lines = 1 if structure == STRUCT_FRAME else 2
    luma_pitch, chroma_pitch = pitches
    cb_base = (luma_base + luma_pitch * 8 * height_mb * lines + 4 * generator.randrange(0, 64)) & 0xFFFFFFFC
    cr_base = (cb_base + chroma_pitch * 4 * height_mb * lines + 4 * generator.randrange(0, 64)) & 0xFFFFFFFC
    sets = [(random_coef(generator), random_coef(generator)) for _ in range(6)]
    return Config(width_mb, height_mb, [luma_base, cb_base, cr_base], [luma_pitch, chroma_pitch], sets)


CASES = {
    # name: (width_mb, height_mb, structure, style, seed)
    "frame_1x1": (1, 1, STRUCT_FRAME, "noise", 1),
    "frame_2x2": (2, 2, STRUCT_FRAME, "noise", 2),
    "frame_3x2": (3, 2, STRUCT_FRAME, "ramp", 3),
    "frame_1x4": (1, 4, STRUCT_FRAME, "extremes", 4),
    "frame_5x1": (5, 1, STRUCT_FRAME, "noise", 5),
    "top_3x2": (3, 2, STRUCT_TOP, "noise", 6),
    "bottom_2x3": (2, 3, STRUCT_BOTTOM, "ramp", 7),
    "wide_128x1": (128, 1, STRUCT_FRAME, "noise", 8),
}

# Pitches near the top of their 14-bit fields. The luma base puts the luma, Cb and Cr
# plane in turn across 2^32, so that the addresses wrap inside the plane.
PITCH_CASES = {
    # name: (width_mb, height_mb, structure, style, seed, (luma pitch, chroma pitch), luma base)
    "pitch_frame_3x3": (3, 3, STRUCT_FRAME, "noise", 9, (0xFFFC, 0xFFF8), 0xFFF40010),
    "pitch_top_2x3": (2, 3, STRUCT_TOP, "ramp", 10, (0xFFF0, 0xFFFC), 0xFFC40300),
    "pitch_bottom_4x2": (4, 2, STRUCT_BOTTOM, "noise", 11, (0xC004, 0xFFFC), 0xFFCFFE00),
}


def write_case(directory, config, structure, planes):
    os.makedirs(directory, exist_ok=True)
    stream = beats(config, structure, planes)
    expected = writes(config, structure, planes)
    header = "generated by model/drw_model.py"
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write(f"// {header}\n")
        handle.writelines(f"{word:08x}\n" for word in config.words())
    with open(os.path.join(directory, "beats.hex"), "w") as handle:
        handle.write(f"// {header}\n")
        handle.writelines(f"{hdr:05x}{data:016x}\n" for hdr, data in stream)
    with open(os.path.join(directory, "writes.hex"), "w") as handle:
        handle.write(f"// {header}\n")
        handle.writelines(f"{address:08x}{data:08x}\n" for address, data in expected)
    with open(os.path.join(directory, "count.hex"), "w") as handle:
        handle.write(f"// {header}\n")
        handle.write(f"{len(stream):08x}\n{len(expected):08x}\n")
    print(f"case {os.path.basename(directory)}: {len(stream)} beats, {len(expected)} writes")


def generate(output):
    for name, (width_mb, height_mb, structure, style, seed) in CASES.items():
        generator = random.Random(seed)
        config = random_config(generator, width_mb, height_mb)
        planes = random_planes(config, generator, style)
        write_case(os.path.join(output, name), config, structure, planes)
    for name, (width_mb, height_mb, structure, style, seed, pitches, luma_base) in PITCH_CASES.items():
        generator = random.Random(seed)
        config = wrap_config(generator, width_mb, height_mb, structure, pitches, luma_base)
        planes = random_planes(config, generator, style)
        write_case(os.path.join(output, name), config, structure, planes)


def self_test():
    # check the arithmetic on hand-worked lines
    flat = decimate_line([100] * 8, (-4, 10, 58))
    assert flat == [100] * 4, flat
    step = decimate_line([0, 0, 0, 0, 255, 255, 255, 255], (-4, 10, 58))
    # y[1] = (-4*(0+255) + 10*(0+255) + 58*(0+0) + 64) >> 7 = 1594 >> 7 = 12
    assert step[1] == 12, step
    # y[0] uses x[-2] = x[-1] = x[0]: (-4*(0+0) + 10*(0+0) + 58*(0+0) + 64) >> 7 = 0
    assert step[0] == 0, step
    # y[3] repeats x[7] twice: (-4*(255+255) + 10*(255+255) + 58*(255+255) + 64) >> 7 = 32704 >> 7 = 255
    assert step[3] == 255, step
    # round half up and floor of negatives
    assert decimate_line([1, 1, 1, 1], (0, 0, 32)) == [1, 1]
    assert decimate_line([0, 0, 0, 255], (-128, 0, 0)) == [0, 0]
    print("model self test: 6 passed, 0 failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("generate", "selftest"))
    parser.add_argument("--output", default="tests/cases")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments.output)
    else:
        self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
