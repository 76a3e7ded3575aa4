#include "memory_map.h"

  .section .text.start
  .globl _start
_start:
  la sp, __stack_top

  # clear .bss
  la t0, __bss_start
  la t1, __bss_end
1:
  bgeu t0, t1, 2f
  sw zero, 0(t0)
  addi t0, t0, 4
  j 1b
2:
  .option push
  .option arch, +zicsr
  la t0, trap_entry
  csrw mtvec, t0
  .option pop
  call main
3:
  j 3b
