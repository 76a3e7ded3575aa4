OUTPUT_ARCH("riscv")
ENTRY(_start)

MEMORY
{
  instruction (rx) : ORIGIN = 0x00000000, LENGTH = 16K
  data (rw)        : ORIGIN = 0x00010000, LENGTH = 16K
}

SECTIONS
{
  .text : {
    KEEP(*(.text.start))
    *(.text .text.*)
  } > instruction

  .rodata : {
    *(.rodata .rodata.* .srodata .srodata.*)
  } > data

  .data : {
    *(.data .data.* .sdata .sdata.*)
  } > data

  .bss (NOLOAD) : {
    __bss_start = .;
    *(.bss .bss.* .sbss .sbss.* COMMON)
    . = ALIGN(4);
    __bss_end = .;
  } > data

  /* the stack takes the top 4 KB of the data memory, above the
     statistics copy */
  __stack_top = 0x00018000;

  /DISCARD/ : { *(.comment) *(.riscv.attributes) *(.note*) }
}
