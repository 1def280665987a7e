Gated synthesis of release 2.0
==============================

The 2.0 sources (``build/rev2/src``: rtl/ with both patches of 1.3 and the
revision patch) are synthesized by ``make rev2-synth`` with clock gating: one
ICGx5 gate for each enable of 4 to 32 bits, with the registers of
``rev2/gate_exclusions.txt`` kept ungated. The plan (section Clock gating)
derives the cell and the bit counts.

synth-rev2-1: the first gated synthesis
---------------------------------------

Commit 5712230, 2026-12-22. Synthesis gated only a quarter of the enabled bits::

  [SEQ-011] module durban_cmb: 196 clock gates for 5637 bits, of which 0 keep
  a multiplexer; no gate for 0 bits in small sets and 16034 with a late or
  untimed enable

The gated bits are the bank issue and read registers, the commands, the
doorbell slots, the west half of the tracker entries and the west parse stage
(runs/baseline-2.0.rst has the groups). The completion lines, all eight FIFO
storages, the east tracker entries, the non-posted entries and the flush skid
beats stayed behind hold muxes, 15,576 bits that drew 14.06 mW in 1.3.

None of these changed the count: a clock period three times as long, leaving
out any one of the west, east, test or crossing constraint files, no
exclusions, flat synthesis, no register keep, other gate cells, higher effort,
the reset inputs named as resets, and the gating options for resets and trees.

We then took the refused groups apart in small test modules and in copies of
the RTL and constraints (outside the repository). Three causes act together,
so removing one alone changes nothing:

=================================================================  ==========  ==========
copy of the design                                                 gated bits  late bits
=================================================================  ==========  ==========
as built                                                           5,637       16,034
clock muxes removed, clocks straight from the ports                12,211      9,456
and the reset ports timed by an input delay                        13,350      8,495
and the fabric side on the host clock (all three removed)          22,012      0
as the row above with the one OR3 cell of the mux put back         5,637       16,034
=================================================================  ==========  ==========

- A cell in the clock path (the mux's OR3) makes synthesis refuse an enable
  that reads an input port, even at a 10 ns period.
- Enables that read a reset synchronizer output lie on a path of the reset
  ports' set_max_delay exception, and keep their mux.
- An enable that reads a register of the other clock directly counts as
  unknown, and that spreads from the crossing FIFOs' read data through the
  tracker and the scheduler.

The RTL, the clock muxes and the constraints stay as they are, so the fix is in
synthesis.

synth-rev2-2: aggressive build
------------------------------

Commit 4b2cd7c (tools/synth_gated.tcl with ``-aggressive``). The option drops
the check that the cells know every value that the RTL knows::

  [SEQ-011] module durban_cmb: 738 clock gates for 21620 bits, of which 15983
  keep a multiplexer; no gate for 51 bits in small sets and 0 with a late or
  untimed enable

=========================  =============  =============  =============
figure                     1.3 (eco2)     synth-rev2-1   synth-rev2-2
=========================  =============  =============  =============
registers                  24,856         24,856         24,856
bits behind a gate         0              5,637          21,620
clock gates                0              196            738
hold muxes left            23,945         18,307         18,306
hold mux area (um2)        3,527.1        not counted    2,288.8
cells                      83,326         74,295         74,927
area, estimate (um2)       25,737.0       24,974.3       24,841.5
worst / total slack (ps)   -174.7 / -30k  -151.8 / -27k  -181.8 / -9.4k
=========================  =============  =============  =============

- Every group of the baseline but the configuration tables of u_regs is now
  gated, the completion lines, FIFO storages, east tracker entries,
  non-posted entries and skid beats included.
- 15,983 gated bits keep a hold mux for the terms of their enable that
  synthesis can't prove known after reset. The lines' gates read the banks'
  read_west and line_write, and tl_cpl_ready stays in the mux. So the area
  gain is small (133 um2 on the estimate), while the clock power gain is that
  of the gates.
- The gates read only registers that are reset or loaded from known values
  during reset (FIFO pointers, synchronizer stages, the east and west
  read-hold flags), and FIFO read data reaches a gate only with rd_valid.

Checks on this netlist
~~~~~~~~~~~~~~~~~~~~~~

- ``make rev2-equivalence``: EQUIVALENT to the 2.0 RTL with the hints (20 s),
  and ``make rev2-equivalence-fault`` does not prove the copy with
  u_axi_sub/clockgate$_1's enable tied high (not equal, 224 s).
- ``make rev2-check-four-state-synth``: no control output and no gate latch
  unknown after reset in gen5 and gen4 (741 gates with the three of the clock
  muxes, 153 of them opened), and ``make rev2-check-four-state-netlist-fault``
  fails on the copy with one enable from a register without reset.
- The -aggressive option drops the unknown-value proofs for all the logic, not
  only the gates. A later RTL change could leave the equivalence proof without
  an answer, which the CI step would show.

Not run: the sign-off's rtl and gatesim checks on this netlist.
