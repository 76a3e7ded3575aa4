#include "../memory_map.h"

  .option arch, +zicsr, +zicntr

  # x31 test number, x30 local registers, x26 trap record
  # x26 to x29 belong to the trap handler

  .macro CHECK a, b
    beq \a, \b, 9f
    jal x0, fail
9:
  .endm

  .macro TEST_RR number, op, result, first, second
    li x31, \number
    li x1, \first
    li x2, \second
    \op x3, x1, x2
    li x4, \result
    CHECK x3, x4
  .endm

  .macro TEST_RI number, op, result, first, immediate
    li x31, \number
    li x1, \first
    \op x3, x1, \immediate
    li x4, \result
    CHECK x3, x4
  .endm

  # taken and not taken, both checked
  .macro TEST_TAKEN number, op, first, second
    li x31, \number
    li x1, \first
    li x2, \second
    \op x1, x2, 8f
    jal x0, fail
8:
  .endm

  .macro TEST_NOT_TAKEN number, op, first, second
    li x31, \number
    li x1, \first
    li x2, \second
    \op x1, x2, 7f
    jal x0, 6f
7:
    jal x0, fail
6:
  .endm

  .macro TEST_LOAD number, op, result, offset
    li x31, \number
    la x1, load_data
    \op x3, \offset(x1)
    li x4, \result
    CHECK x3, x4
  .endm

  .macro EXPECT_TRAP cause
    lw x5, 0(x26)
    li x6, \cause
    CHECK x5, x6
  .endm

  .section .text.start
  .globl _start
_start:
  li x30, LOCAL_BASE
  sw x0, FIRMWARE_STATUS(x30)
  la x26, trap_record
  la x5, trap
  csrw mtvec, x5

  # branches first, every later check relies on them
  TEST_TAKEN      1, beq,  5, 5
  TEST_NOT_TAKEN  2, beq,  5, 6
  TEST_TAKEN      3, bne,  5, 6
  TEST_NOT_TAKEN  4, bne,  7, 7
  TEST_TAKEN      5, blt,  -1, 1
  TEST_NOT_TAKEN  6, blt,  1, -1
  TEST_NOT_TAKEN  7, blt,  3, 3
  TEST_TAKEN      8, bge,  1, -1
  TEST_TAKEN      9, bge,  3, 3
  TEST_NOT_TAKEN 10, bge,  -1, 1
  TEST_TAKEN     11, bltu, 1, -1
  TEST_NOT_TAKEN 12, bltu, -1, 1
  TEST_NOT_TAKEN 13, bltu, 3, 3
  TEST_TAKEN     14, bgeu, -1, 1
  TEST_TAKEN     15, bgeu, 3, 3
  TEST_NOT_TAKEN 16, bgeu, 1, -1
  TEST_TAKEN     17, blt,  0x80000000, 0x7FFFFFFF
  TEST_TAKEN     18, bgeu, 0x80000000, 0x7FFFFFFF

  # backward branch
  li x31, 19
  li x1, 3
  li x2, 0
1:
  addi x2, x2, 1
  addi x1, x1, -1
  bne x1, x0, 1b
  li x4, 3
  CHECK x2, x4

  # register-register
  TEST_RR 20, add,  0x00000000, 0xFFFFFFFF, 0x00000001
  TEST_RR 21, add,  0x80000000, 0x7FFFFFFF, 0x00000001
  TEST_RR 22, sub,  0xFFFFFFFF, 0x00000000, 0x00000001
  TEST_RR 23, sub,  0x7FFFFFFF, 0x80000000, 0x00000001
  TEST_RR 24, slt,  1, 0xFFFFFFFF, 0x00000001
  TEST_RR 25, slt,  0, 0x00000001, 0xFFFFFFFF
  TEST_RR 26, slt,  0, 0x00000005, 0x00000005
  TEST_RR 27, slt,  1, 0x80000000, 0x7FFFFFFF
  TEST_RR 28, sltu, 0, 0xFFFFFFFF, 0x00000001
  TEST_RR 29, sltu, 1, 0x00000001, 0xFFFFFFFF
  TEST_RR 30, sltu, 0, 0x00000005, 0x00000005
  TEST_RR 31, xor,  0x0FF00FF0, 0xFF00FF00, 0xF0F0F0F0
  TEST_RR 32, or,   0xFFF0FFF0, 0xFF00FF00, 0xF0F0F0F0
  TEST_RR 33, and,  0xF000F000, 0xFF00FF00, 0xF0F0F0F0
  TEST_RR 34, sll,  0x81234567, 0x81234567, 0
  TEST_RR 35, sll,  0x80000000, 0x81234567, 31
  TEST_RR 36, sll,  0x02468ACE, 0x81234567, 33
  TEST_RR 37, srl,  0x81234567, 0x81234567, 0
  TEST_RR 38, srl,  0x00000001, 0x81234567, 31
  TEST_RR 39, srl,  0x02048D15, 0x81234567, 6
  TEST_RR 40, sra,  0x81234567, 0x81234567, 0
  TEST_RR 41, sra,  0xFFFFFFFF, 0x81234567, 31
  TEST_RR 42, sra,  0xFE048D15, 0x81234567, 6
  TEST_RR 43, sra,  0x00000000, 0x71234567, 31
  TEST_RR 44, sra,  0xC091A2B3, 0x81234567, 0xFFFFFFE1

  # register-immediate
  TEST_RI 50, addi,  0x00000000, 0xFFFFFFFF, 1
  TEST_RI 51, addi,  0xFFFFF800, 0x00000000, -2048
  TEST_RI 52, addi,  0x000007FF, 0x00000000, 2047
  TEST_RI 53, slti,  1, 0xFFFFFFFE, -1
  TEST_RI 54, slti,  0, 0x00000000, -1
  TEST_RI 55, sltiu, 1, 0x00000000, -1
  TEST_RI 56, sltiu, 0, 0xFFFFFFFF, -1
  TEST_RI 57, sltiu, 0, 0x00000001, 1
  TEST_RI 58, xori,  0xFF00F000, 0x00FF0F00, -256
  TEST_RI 59, ori,   0xFFFFFF0F, 0x0000000F, -256
  TEST_RI 60, andi,  0x00000700, 0xFFFFFF00, 0x7FF
  TEST_RI 61, andi,  0x12345600, 0x123456FF, -256
  TEST_RI 62, slli,  0x81234567, 0x81234567, 0
  TEST_RI 63, slli,  0x80000000, 0x81234567, 31
  TEST_RI 64, srli,  0x81234567, 0x81234567, 0
  TEST_RI 65, srli,  0x00000001, 0x81234567, 31
  TEST_RI 66, srai,  0x81234567, 0x81234567, 0
  TEST_RI 67, srai,  0xFFFFFFFF, 0x81234567, 31
  TEST_RI 68, srai,  0xFFF02468, 0x81234567, 11

  # upper immediates
  li x31, 70
  lui x3, 0xFEDCB
  li x4, 0xFEDCB000
  CHECK x3, x4
  li x31, 71
1:
  auipc x3, 0x12345
  lui x4, %hi(1b)
  addi x4, x4, %lo(1b)
  li x5, 0x12345000
  add x4, x4, x5
  CHECK x3, x4

  # x0 is never written
  li x31, 72
  addi x0, x0, 5
  lui x0, 0x12345
  la x1, load_data
  lw x0, 0(x1)
  jal x0, 1f
1:
  CHECK x0, zero
  add x3, x0, x0
  CHECK x3, zero

  # jumps and links
  li x31, 73
  jal x1, 2f
1:
  jal x0, fail
2:
  lui x4, %hi(1b)
  addi x4, x4, %lo(1b)
  CHECK x1, x4

  li x31, 74
  la x2, 3f
  addi x2, x2, -4
  jalr x1, 5(x2)
2:
  jal x0, fail
3:
  lui x4, %hi(2b)
  addi x4, x4, %lo(2b)
  CHECK x1, x4

  # jalr with rd equal to rs1 uses the old value
  li x31, 75
  la x1, 4f
  jalr x1, 0(x1)
3:
  jal x0, fail
4:
  lui x4, %hi(3b)
  addi x4, x4, %lo(3b)
  CHECK x1, x4

  # loads, sign and zero extension
  TEST_LOAD 80, lb,  0xFFFFFF81, 0
  TEST_LOAD 81, lb,  0x00000072, 1
  TEST_LOAD 82, lb,  0xFFFFFFE3, 2
  TEST_LOAD 83, lb,  0x00000054, 3
  TEST_LOAD 84, lbu, 0x00000081, 0
  TEST_LOAD 85, lbu, 0x000000E3, 2
  TEST_LOAD 86, lh,  0x00007281, 0
  TEST_LOAD 87, lh,  0x000054E3, 2
  TEST_LOAD 88, lh,  0xFFFF8001, 4
  TEST_LOAD 89, lh,  0xFFFFFFFF, 6
  TEST_LOAD 90, lhu, 0x00008001, 4
  TEST_LOAD 91, lhu, 0x0000FFFF, 6
  TEST_LOAD 92, lw,  0x54E37281, 0
  TEST_LOAD 93, lw,  0xFFFF8001, 4
  TEST_LOAD 94, lw,  0xFFFF8001, -4 + 8

  # negative offset
  li x31, 95
  la x1, load_data + 8
  lw x3, -8(x1)
  li x4, 0x54E37281
  CHECK x3, x4

  # stores
  li x31, 96
  la x1, store_data
  li x2, 0x11223344
  sw x2, 0(x1)
  li x2, 0xAB
  sb x2, 1(x1)
  li x2, 0xFFFF89CD
  sh x2, 2(x1)
  lw x3, 0(x1)
  li x4, 0x89CDAB44
  CHECK x3, x4

  li x31, 97
  li x2, 0x5566
  sh x2, 0(x1)
  li x2, 0xF0
  sb x2, 3(x1)
  lw x3, 0(x1)
  li x4, 0xF0CD5566
  CHECK x3, x4
  lbu x3, 3(x1)
  li x4, 0xF0
  CHECK x3, x4

  # store then load at once
  li x31, 98
  li x2, 0x13579BDF
  sw x2, 4(x1)
  lw x3, 4(x1)
  CHECK x2, x3

  # fence is accepted
  li x31, 99
  fence
  fence rw, rw

  # csr read and write
  li x31, 100
  li x1, 0xA5A5A5A5
  csrw mscratch, x1
  csrr x3, mscratch
  CHECK x1, x3
  li x31, 101
  li x2, 0x0F0F0000
  csrrs x3, mscratch, x2
  CHECK x1, x3
  csrr x3, mscratch
  li x4, 0xAFAFA5A5
  CHECK x3, x4
  li x31, 102
  li x2, 0xA0000005
  csrrc x3, mscratch, x2
  CHECK x3, x4
  csrr x3, mscratch
  li x4, 0x0FAFA5A0
  CHECK x3, x4
  li x31, 103
  csrrwi x3, mscratch, 0x15
  csrrsi x3, mscratch, 0x0A
  csrrci x3, mscratch, 0x01
  csrr x3, mscratch
  li x4, 0x1E
  CHECK x3, x4
  li x31, 104
  csrrs x3, mscratch, x0
  CHECK x3, x4
  li x31, 105
  csrr x3, misa
  li x4, 0x40000100
  CHECK x3, x4
  li x31, 106
  csrr x3, mtvec
  la x4, trap
  CHECK x3, x4
  li x31, 107
  csrr x3, mstatus
  li x4, 0x00001800
  CHECK x3, x4
  csrsi mstatus, 8
  csrr x3, mstatus
  li x4, 0x00001808
  CHECK x3, x4
  csrci mstatus, 8
  li x31, 108
  csrr x3, mhartid
  CHECK x3, zero

  # counters advance
  li x31, 110
  rdcycle x3
  nop
  rdcycle x4
  sub x5, x4, x3
  li x6, 4
  bltu x5, x6, fail_far
  li x31, 111
  csrr x3, mcycle
  rdcycle x4
  sub x5, x4, x3
  li x6, 64
  bgeu x5, x6, fail_far
  li x31, 112
  rdtime x3
  li x1, 200
1:
  addi x1, x1, -1
  bne x1, x0, 1b
  rdtime x4
  beq x3, x4, fail_far
  li x31, 113
  lw x5, TIME_LOW(x30)
  sub x5, x5, x4
  li x6, 16
  bgeu x5, x6, fail_far
  li x31, 114
  csrw mcycle, x0
  csrw mcycleh, x0
  rdcycleh x3
  CHECK x3, zero

  # exceptions
  li x31, 120
  sw x0, 8(x26)
1:
  ecall
  EXPECT_TRAP 11
  lw x5, 4(x26)
  la x6, 1b
  CHECK x5, x6
  li x31, 121
1:
  ebreak
  EXPECT_TRAP 3
  lw x5, 4(x26)
  la x6, 1b
  CHECK x5, x6
  li x31, 122
  .word 0x00000000
  EXPECT_TRAP 2
  li x31, 123
  .word 0x02000033
  EXPECT_TRAP 2
  li x31, 124
  csrw cycle, x1
  EXPECT_TRAP 2
  li x31, 125
  csrr x3, 0x7C0
  EXPECT_TRAP 2
  li x31, 126
  la x1, load_data
  li x3, 0x1234
1:
  lw x3, 1(x1)
  EXPECT_TRAP 4
  li x4, 0x1234
  CHECK x3, x4
  lw x5, 4(x26)
  la x6, 1b
  CHECK x5, x6
  li x31, 127
  lh x3, 3(x1)
  EXPECT_TRAP 4
  li x31, 128
  la x1, store_data
  sw x0, 0(x1)
  li x2, -1
  sw x2, 2(x1)
  EXPECT_TRAP 6
  sh x2, 1(x1)
  EXPECT_TRAP 6
  lw x3, 0(x1)
  CHECK x3, zero
  li x31, 129
  la x1, 1f
  addi x1, x1, 2
  li x3, 0
1:
  jalr x3, 0(x1)
  EXPECT_TRAP 0
  CHECK x3, zero
  lw x5, 4(x26)
  la x6, 1b
  CHECK x5, x6
  li x31, 130
  lw x5, 8(x26)
  li x6, 11
  CHECK x5, x6

  # trap entry saves and clears MIE, mret restores it
  li x31, 131
  csrsi mstatus, 8
  ecall
  lw x5, 12(x26)
  li x6, 0x1880
  CHECK x5, x6
  csrr x3, mstatus
  li x4, 0x1888
  CHECK x3, x4
  csrci mstatus, 8

  # timer interrupt out of wfi
  li x31, 140
  sw x0, 8(x26)
  lw x3, TIME_LOW(x30)
  lw x4, TIME_HIGH(x30)
  addi x5, x3, 3
  bgeu x5, x3, 1f
  addi x4, x4, 1
1:
  li x2, -1
  sw x2, TIMER_COMPARE_HIGH(x30)
  sw x5, TIMER_COMPARE_LOW(x30)
  sw x4, TIMER_COMPARE_HIGH(x30)
  li x2, 0x80
  csrw mie, x2
  csrsi mstatus, 8
  wfi
  csrci mstatus, 8
  EXPECT_TRAP 0x80000007
  li x31, 141
  lw x5, 8(x26)
  li x6, 1
  CHECK x5, x6

  # a pending interrupt waits for MIE
  li x31, 142
  sw x0, 8(x26)
  sw x0, TIMER_COMPARE_HIGH(x30)
  sw x0, TIMER_COMPARE_LOW(x30)
  nop
  nop
  csrr x3, mip
  li x4, 0x80
  CHECK x3, x4
  lw x5, 8(x26)
  CHECK x5, zero
  csrsi mstatus, 8
1:
  nop
  csrci mstatus, 8
  EXPECT_TRAP 0x80000007
  lw x5, 4(x26)
  la x6, 1b
  CHECK x5, x6
  csrw mie, x0

  # register bus through the window
  li x31, 150
  li x1, BUS_BASE
  lw x3, 0x0000(x1)
  li x4, 0x4D535442
  CHECK x3, x4
  lw x3, BUS_STATUS(x30)
  CHECK x3, zero
  li x31, 151
  li x2, 0x600DCAFE
  sw x2, 0x0014(x1)
  lw x3, 0x0014(x1)
  CHECK x2, x3
  lhu x3, 0x0016(x1)
  li x4, 0x600D
  CHECK x3, x4
  li x31, 152
  lw x3, 0x0018(x1)
  CHECK x3, zero
  lw x3, BUS_STATUS(x30)
  li x4, 0x101
  CHECK x3, x4
  li x2, 0x100
  sw x2, BUS_STATUS(x30)
  lw x3, BUS_STATUS(x30)
  li x4, 0x001
  CHECK x3, x4
  li x31, 153
  sb x2, 0x0014(x1)
  lw x3, BUS_STATUS(x30)
  li x4, 0x101
  CHECK x3, x4
  lw x3, 0x0014(x1)
  li x4, 0x600DCAFE
  CHECK x3, x4
  li x2, 0x100
  sw x2, BUS_STATUS(x30)

  # external interrupt from the core's own doorbell
  li x31, 160
  sw x0, 8(x26)
  li x7, BUS_BASE + 0x0900
  li x2, 0x42
  sw x2, 0x10(x7)
  li x2, 0x800
  csrw mie, x2
  csrsi mstatus, 8
  li x2, 1
  sw x2, 0x1C(x7)
  li x5, 100
1:
  lw x3, 8(x26)
  bne x3, x0, 2f
  addi x5, x5, -1
  bne x5, x0, 1b
2:
  csrci mstatus, 8
  EXPECT_TRAP 0x8000000B
  li x31, 161
  lw x3, 0x1C(x7)
  li x4, 2
  CHECK x3, x4
  lw x3, 0x18(x7)
  li x4, 0x43
  CHECK x3, x4
  csrw mie, x0

pass:
  li x5, 0x600D0000
  or x5, x5, x31
  sw x5, FIRMWARE_STATUS(x30)
1:
  jal x0, 1b

fail_far:
  jal x0, fail

fail:
  li x5, 0xBAD00000
  or x5, x5, x31
  sw x5, FIRMWARE_STATUS(x30)
1:
  jal x0, 1b

  # trap record: 0 mcause, 4 mepc, 8 count, 12 mstatus
  .balign 4
trap:
  csrr x28, mcause
  sw x28, 0(x26)
  csrr x29, mepc
  sw x29, 4(x26)
  csrr x27, mstatus
  sw x27, 12(x26)
  lw x27, 8(x26)
  addi x27, x27, 1
  sw x27, 8(x26)
  blt x28, x0, 1f
  addi x29, x29, 4
  csrw mepc, x29
  mret
1:
  andi x28, x28, 15
  li x27, 7
  bne x28, x27, 2f
  li x27, -1
  sw x27, TIMER_COMPARE_HIGH(x30)
  sw x27, TIMER_COMPARE_LOW(x30)
  mret
2:
  lw x27, MAILBOX_COMMAND(x30)
  addi x27, x27, 1
  sw x27, MAILBOX_RESULT(x30)
  li x27, 2
  sw x27, MAILBOX_CONTROL(x30)
  mret

  .section .rodata
  .balign 4
load_data:
  .word 0x54E37281
  .word 0xFFFF8001

  .section .bss
  .balign 4
trap_record:
  .space 16
store_data:
  .space 8
