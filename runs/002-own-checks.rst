Own sign-off checks
===================

Three checks that the sign-off tool does not make are scripts of the project:
a four-state reset simulation, a scan shift simulation of the placed slice and
the SLVT share of each level. The runs below were made on commit 7731076, with
the slice and top databases then present in the build area. Scratch output is
written under `build/checks/`.

Reset to known values
---------------------

`scripts/reset_x_check.sh` simulates `dpe_slice` and then `dpe_top` in Icarus
Verilog (`-g2012`, four-state, no random start), with the drivers
`tests/cases/reset_x_slice.v` and `tests/cases/reset_x_top.v`. The RTL files
come from `designs/dpe_slice.json` and `design.json`, the macros from
`models/`, and `ICGx1_ASAP7_75t_R` from the kit's cell Verilog, which is read
in place. Every input is held at a fixed idle value and every flop starts at X.

The top run holds `rst_n`, `csr_rst_n` and `trst_n` low for 100 ns (110 `clk`,
25 `csr_clk` and 5 `tck` cycles) and releases them together. From 20 ns before
the release to 300 ns after it, these ports are sampled at each falling edge
of `clk`:

- `desc0_ready` to `desc3_ready`, `host0_valid`, `host1_valid`,
  `walk_req_valid`, `walk_rsp_ready`, `csr_ack`, `tdo` and all 16 bits of
  `scan_out`;
- in each of the eight slices, through hierarchical references: `busy`,
  `in_ready`, `wr_valid`, `walk_req_valid`, `rev_ack`, `ctl_ready`,
  `ctl_rsp_valid` and `bist_done`.

The slice run holds `rst_n` low for 32 cycles with `wake` high, lowers `wake`
8 cycles after the release, so that the root gate then follows `busy` alone,
and samples the same eight slice ports for 312 cycles.

The script fails on any X or Z sample, a compile error, a missing file, a run
that stops before its end line or a summary line that it cannot read.
`--slice-netlist FILE` and `--top-netlist FILE` replace the RTL by netlists,
with the kit's RVT cell models and run-time LVT and SLVT copies of them. The
kit ships Verilog for RVT only, and the copies differ from it only in the module
names. `--rtl DIR` takes the RTL files from another folder.

.. code-block:: sh

    scripts/reset_x_check.sh
    scripts/reset_x_check.sh --slice-netlist build/dpe_slice/synth.v --top-netlist build/dpe_top/synth.v
    scripts/reset_x_check.sh --rtl build/checks/bad_rtl

=====================================================  ===============================  ======
run                                                    result                           time
=====================================================  ===============================  ======
RTL                                                    PASS, slice and top              4 s
`synth.v` netlists of slice and top                    PASS, slice and top              94 s
slice netlist written from `placed.odb`                PASS                             16 s
the same slice netlist inside the top's `synth.v`      PASS                             159 s
RTL copy without the reset of `queue_count`            FAIL, 3 slice ports, 26 top      4 s
=====================================================  ===============================  ======

The bad input is a copy of the RTL in which the reset of `queue_count` in
`dpe_slice` was removed. The slice run then reports `busy`, `wr_valid` and
`ctl_rsp_valid` as X, and the top run the same three ports of all eight slices
and both `hostN_valid`.

The runs say nothing about data ports, about traffic after reset or about one
reset asserted alone. In RTL an `if` on X takes its else branch, which can hide
an X that the netlist shows, so the final netlists should be run too. They do
not exist yet.

Scan shift
----------

`scripts/scan_shift_check.sh` writes a Verilog netlist from
`build/dpe_slice/placed.odb` with OpenROAD and reads the chain list
`build/dpe_slice/scan_chains.txt`. Every line of the list must parse, each
chain's header count must equal its listed flops, and the totals of flops and
lockup latches must equal the SDFH and DLL cells in the netlist. The driver
`tests/cases/scan_shift_slice.v` then holds `test_mode` and `scan_en` at 1 and
`wake` at 0, so that only the test enable opens the root gate, and pulses `clk`
at 100 MHz in Icarus Verilog with the same cell and macro models as above.

Each chain gets a walking 1 in eight bits, its chain number in eight bits and
16 bits of 0101, followed by zeros. Because every flop starts at X, the first
cycle with a known `scan_out` is the measured length. From the listed length on,
each sample must equal the pattern bit from that many cycles before, inverted
when the length is odd, because SDFH has only a QN output. A lockup latch is
transparent while its clock is low and adds no cycle, so the expected length is
the flop count of the chain. The script fails on a measured length other than
the listed one, a wrong or unknown sample, a count that differs from the
netlist, an unparsed line, a missing file, a compile error or a run that stops
early. `--netlist FILE` and `--chains FILE` take other inputs.

.. code-block:: sh

    scripts/scan_shift_check.sh
    scripts/scan_shift_check.sh --netlist NETLIST --chains CHAIN_FILE

===========================================  =================================================  ======
input                                        result                                             time
===========================================  =================================================  ======
`placed.odb` and `scan_chains.txt` as built  FAIL, `scan_out` is X wherever it should be 1      70 s
netlist without the dangling cells           PASS, lengths 3324 and 3323 measured               70 s
the same, one flop moved to chain 1          FAIL, 3324 and 3323 measured for 3323 and 3324     70 s
chain file with a damaged lockup line        FAIL, unparsed line 3984                           1 s
===========================================  =================================================  ======

The flop was moved in a copy of the chain file, from the end of chain 0 to the
start of chain 1, with both header counts changed to match. The two chains hold
6,647 flops and one lockup latch, which sits in chain 1.

The failure on the slice as built is a defect of the database. Before
stitching, each `scan_out` port is driven by a BUFx2 from a TIELOx1. The stitch
step moves the port to the end of its chain but leaves that buffer and tie cell
in place, on a net that still carries the port's name (`scan_out[0]`,
`scan_out[1]`). `write_verilog` writes that net under the port's name, so in the
netlist the port has two drivers and reads X whenever the chain drives a 1.
The two buffers and two tie cells serve no function. With the two buffers, the
two tie cells and their nets deleted in a scratch copy, both chains shift
correctly through the lockup latch and through the root gate opened by `scan_en`.
The fix belongs in the stitch step, which should remove the old driver of each
`scan_out` whatever its type.

The same two runs on `build/dpe_slice/cts.odb`, the slice after its clock tree,
give the same results, a FAIL as built and a PASS with the dangling cells
removed. The zero-delay simulation showed no race between the branches of
the tree there. The run covers the slice only, because the top's chains are not
stitched yet.

SLVT share
----------

`scripts/vt_mix.tcl` counts the standard cells of a netlist (`.v`) or database
(`.odb`) by Vt and fails when SLVT cells (masters ending in `_SL`) are more
than 32% of them, or when there are none. Taps, fill and decap are left out,
and so are macros and hardened slices, so each level is judged on its own
cells. A master of no known Vt or an instance line that does not parse stops
the script. OpenROAD passes no arguments to its script, so the design and
the limit are given in the environment:

.. code-block:: sh

    VT_MIX_DESIGN=build/dpe_slice/placed.odb openroad -exit -no_init -threads 1 scripts/vt_mix.tcl
    VT_MIX_DESIGN=build/dpe_top/placed.odb openroad -exit -no_init -threads 1 scripts/vt_mix.tcl

===============================  =============  ======  ======  ======  ======
design                           cells counted  LVT     RVT     SLVT    result
===============================  =============  ======  ======  ======  ======
`build/dpe_slice/placed.odb`     41,687         18.9%   68.9%   12.2%   PASS
`build/dpe_top/placed.odb`       42,464         37.7%   49.4%   12.9%   PASS
`build/dpe_slice/synth.v`        40,800         17.4%   70.5%   12.0%   PASS
`build/dpe_top/synth.v`          36,164         40.0%   47.9%   12.1%   PASS
===============================  =============  ======  ======  ======  ======

With `VT_MIX_LIMIT=1` the slice fails at 12.2%. A netlist without cells and a
netlist whose cell line is split from its instance name both fail as well.
The count is of cells, not of area or leakage.
