#!/usr/bin/env python3
"""Turn a control core ELF into the two memory images that $readmemh loads."""

import argparse
import os
import struct
import sys

INSTRUCTION_BASE = 0x00000000
INSTRUCTION_WORDS = 4096
DATA_BASE = 0x00010000
DATA_WORDS = 8192

PT_LOAD = 1


def load_segments(path):
    with open(path, "rb") as handle:
        image = handle.read()
    if image[:4] != b"\x7fELF" or image[4] != 1 or image[5] != 1:
        raise ValueError(f"{path}: not a 32-bit little-endian ELF file")
    machine = struct.unpack_from("<H", image, 18)[0]
    if machine != 243:
        raise ValueError(f"{path}: not a RISC-V ELF file (machine {machine})")
    phoff, = struct.unpack_from("<I", image, 28)
    phentsize, phnum = struct.unpack_from("<HH", image, 42)
    segments = []
    for index in range(phnum):
        kind, offset, _, paddr, filesz, _, _, _ = struct.unpack_from("<8I", image, phoff + index * phentsize)
        if kind == PT_LOAD and filesz > 0:
            segments.append((paddr, image[offset:offset + filesz]))
    return segments


def place(memory, base, words, address, data):
    start = address - base
    if start < 0 or start + len(data) > words * 4:
        return False
    memory[start:start + len(data)] = data
    return True


def write_hex(path, memory):
    # written under a temporary name and renamed, because builds may run side by side
    temporary = "%s.%d" % (path, os.getpid())
    with open(temporary, "w") as handle:
        for index in range(0, len(memory), 4):
            handle.write("%08x\n" % struct.unpack_from("<I", memory, index)[0])
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("elf")
    parser.add_argument("instruction_hex")
    parser.add_argument("data_hex")
    args = parser.parse_args()

    instruction = bytearray(INSTRUCTION_WORDS * 4)
    data = bytearray(DATA_WORDS * 4)
    used = {"instruction": 0, "data": 0}
    try:
        segments = load_segments(args.elf)
    except (OSError, ValueError) as error:
        sys.exit(f"elf_image: {error}")
    if not segments:
        sys.exit(f"elf_image: {args.elf} has no loadable contents")

    for address, contents in segments:
        if place(instruction, INSTRUCTION_BASE, INSTRUCTION_WORDS, address, contents):
            used["instruction"] = max(used["instruction"], address - INSTRUCTION_BASE + len(contents))
        elif place(data, DATA_BASE, DATA_WORDS, address, contents):
            used["data"] = max(used["data"], address - DATA_BASE + len(contents))
        else:
            sys.exit(f"elf_image: segment at 0x{address:08x}, {len(contents)} bytes, is outside both memories")

    write_hex(args.instruction_hex, instruction)
    write_hex(args.data_hex, data)
    print(f"elf_image: {used['instruction']} bytes of instructions, {used['data']} bytes of data")


if __name__ == "__main__":
    main()
