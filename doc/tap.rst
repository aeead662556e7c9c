TAP and BIST access
===================

The test access port of `dpe_top` is an IEEE 1149.1 controller (`dpe_tap`) in the
`tck` domain with a 4-bit instruction register. It reads the part identity and
gives access to the memory BIST of the eight slices. Each slice has its own
segment of the BIST data register (`dpe_bist_segment`), and the segment select
register decides which slices take part in a scan.

`tms` and `tdi` are sampled on the rising edge of `tck`, and `tdo` changes on the
falling edge. The instruction register and every data register shift least
significant bit first, towards `tdo`. `tdo` is driven low outside Shift-IR and
Shift-DR.

Instructions
------------

========  =======  ===============  ======  =========================================
code      name     data register    length  use
========  =======  ===============  ======  =========================================
`0001`    IDCODE   identification   32      selected in Test-Logic-Reset
`0010`    SEGSEL   segment select   8       chooses the slices for BIST
`0011`    BIST     BIST segments    8-56    starts BIST and reads its result
`1111`    BYPASS   bypass           1       also taken by every other code
========  =======  ===============  ======  =========================================

Capture-IR loads `0001`. A new instruction takes effect on the falling edge of
`tck` in Update-IR.

Data registers
--------------

Identification
~~~~~~~~~~~~~~

The register captures `32'h1D9E_0001`.

=========  ============  =======  ===========================================
bits       field         value    note
=========  ============  =======  ===========================================
[31:28]    version       1
[27:12]    part number   0xD9E0
[11:1]     manufacturer  0        set by chip integration
[0]        marker        1        required by IEEE 1149.1
=========  ============  =======  ===========================================

Segment select
~~~~~~~~~~~~~~

Bit n selects slice n. Capture-DR loads the current selection, so a scan reads it
back, and the shifted value takes effect on the falling edge of `tck` in Update-DR.
The selection must only be changed under SEGSEL, never during a BIST scan.

Bypass
~~~~~~

One bit that captures 0.

BIST segments
~~~~~~~~~~~~~

The segments are chained from `tdi` through slice 7 down to slice 0 at `tdo`. A
selected slice adds seven bits and an unselected slice one bypass bit that
captures 0, so the register is 7 × S + (8 − S) bits long for S selected slices
(8 bits with none, 56 with all).

A selected segment holds these bits, listed from `tdo`:

========  ===================  ====================================================
position  bit                  Capture-DR loads
========  ===================  ====================================================
0 to 4    fail[0] to fail[4]   the slice's `bist_fail` when done is 1, otherwise 0
5         done                 the slice's `bist_done`, synchronized into `tck`
6         start                the segment's current start bit
========  ===================  ====================================================

`fail` bits 0 and 1 are tag banks 0 and 1, bits 2 and 3 data banks 0 and 1, and
bit 4 the handle table. A selected segment takes its start bit from position 6
on the rising edge of `tck` that leaves Update-DR. The start of an unselected
segment holds.

Running BIST
------------

The slices run March C- on all five macros in parallel. A run takes 1,283 cycles of
`clk` from the slice's registered `bist_start` to `bist_done`, plus the
synchronizers between the domains, so the result is polled rather than waited for.
BIST overwrites the macros, and a slice under test closes every handle and
invalidates every translation.

1. Reset the TAP with `trst_n`, or with five `tck` cycles at `tms` = 1.
2. Load SEGSEL and shift the slices to test (bit n for slice n). Pass Update-DR.
3. Load BIST. Shift a vector with 1 at the start position of every selected
   segment and pass Update-DR. This raises start for those slices.
4. Poll with further BIST scans until every selected segment shows done = 1, then
   read its fail bits. A fail bit of 1 names a failing macro.
5. Shift a vector with 0 at every start position and pass Update-DR. The slices
   clear done and fail and return to functional operation.

Every exit from Shift-DR passes Update-DR, so a poll in step 4 must shift in 1
at the start positions again. A 0 there ends the run.

With slices 0 and 2 selected the register is 20 bits. Slice 0 occupies bits 0 to
6, slice 1 bit 7, slice 2 bits 8 to 14 and slices 3 to 7 bits 15 to 19 of the
shifted vector (bit 0 first), so step 3 shifts `20'h04040`. A scan that reads
`20'h04060` shows slice 0 done with no fail and slice 2 still running.

Reset
-----

`trst_n` is asynchronous. It puts the controller in Test-Logic-Reset with IDCODE
selected, clears the segment select and clears every start bit. A slice that is
running BIST sees start fall and ends its run as it does whenever start falls.
`trst_n` has no synchronizer, so the tester must hold `tms` at 1 while `trst_n`
rises, as IEEE 1149.1 recommends. The controller then stays in Test-Logic-Reset
whichever `tck` edge first sees the release.

Test-Logic-Reset entered with `tms` also selects IDCODE and clears the segment
select. It does not clear the start bits, because the segments see only `trst_n`,
so a run started before it goes on until a BIST scan clears start or `trst_n` is
asserted.

`rst_n` stops a run, and a slice whose start bit is still set when `rst_n` ends
runs BIST again from its first element.

Deviations from IEEE 1149.1
---------------------------

The block has no boundary-scan register. EXTEST, SAMPLE and PRELOAD are not
provided, and code `0000`, which the standard gives to EXTEST, selects BYPASS.
Chip integration must provide these instructions with the chip-level boundary
scan. `tdo` is not put in high impedance outside the shift states, and is
driven low there instead. The BIST start bits load on the rising edge of `tck`
that leaves Update-DR, half a cycle after the falling edge on which the
standard updates a data register's outputs.

BIST check on the netlist
-------------------------

We run the procedure of Running BIST on the gate-level netlist of the top with
the slice netlist, with `clk` at 909 ps and `tck` at 20 ns::

    make check-bist-tap
    scripts/bist_tap_check.sh --top-netlist FILE --slice-netlist FILE

The testbench resets the TAP, reads IDCODE, selects all eight slices, starts
BIST, polls until every segment shows done and then clears start. One build
makes two runs:

- Without a fault, every slice must end with done at 1 and its five fail bits
  at 0, 1,285 cycles after its `bist_start` port rises (the 1,283 cycles of the
  run, one for the wake of the slice clock and one for its start register).
- With a fault, only fail bit 3 of slice 5 may be set. The fault is a coupling
  fault in that slice's data bank 1, where a falling bit 17 of word 10 sets bit
  17 of word 40. Only the final read element of March C- can see it, so the check
  also requires the bit to be clear at the end of element 4 and to be set first
  by the read of word 40 in element 5.

The default build uses Verilator. Its sequential cells are the kit's models with
the flop and latch UDPs replaced by two-valued modules, because with the UDPs
the build was stopped unfinished after 50 minutes. `--simulator icarus` runs the kit's
models unchanged in four-valued simulation at a much slower pace, and `--rtl`
runs the RTL. `--no-fault` leaves the fault out of the second run, which must
then fail.
