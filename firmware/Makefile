# Debian packages: gcc-riscv64-unknown-elf, picolibc-riscv64-unknown-elf
BUILD  ?= ../build/firmware
CROSS  ?= riscv64-unknown-elf-
CC     := $(CROSS)gcc
SIZE   := $(CROSS)size

ARCH    := -march=rv32i -mabi=ilp32
CFLAGS  := $(ARCH) -Os -std=c11 -Wall -Wextra -Werror -ffreestanding -ffunction-sections -fdata-sections \
           -fno-common -mno-relax
LDFLAGS := $(ARCH) --specs=picolibc.specs -nostartfiles -T link.ld -Wl,--gc-sections -Wl,--no-relax

SOURCES := start.S main.c topology.c up_request.c statistics.c crc.c
HEADERS := $(wildcard *.h)

# Several checks build the image side by side, so every output is written under
# a temporary name and renamed into place: a reader sees the old file or the new one.

.PHONY: all selftest clean

all: $(BUILD)/firmware_instruction.hex

selftest: $(BUILD)/isa_test_instruction.hex

$(BUILD)/firmware.elf: $(SOURCES) $(HEADERS) link.ld
	@mkdir -p $(BUILD)
	tmp=$@.$$$$; $(CC) $(CFLAGS) $(LDFLAGS) $(SOURCES) -o $$tmp && $(SIZE) $$tmp && mv -f $$tmp $@

$(BUILD)/isa_test.elf: selftest/isa_test.S memory_map.h link.ld
	@mkdir -p $(BUILD)
	tmp=$@.$$$$; $(CC) $(ARCH) -nostdlib -nostartfiles -T link.ld selftest/isa_test.S -o $$tmp && mv -f $$tmp $@

$(BUILD)/%_instruction.hex: $(BUILD)/%.elf elf_image.py
	python3 elf_image.py $< $@ $(BUILD)/$*_data.hex

clean:
	rm -rf $(BUILD)
