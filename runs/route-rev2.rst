Routed layouts of release 2.0
=============================

route-rev2-1
------------

Commit 7f7685d with the tree step of commit f5acafc and its slew limit, on
synth-rev2-2 (738 gates). ``make rev2-route`` took the gated netlist through
placement, the trees, global and detailed routing and hold repair on extracted
wires. The flow's timing of the final database (``build/rev2/pnr/final_*.rpt``,
extracted parasitics):

=====  ==============  ==============
mode   setup at SS     hold at FF
=====  ==============  ==============
gen5   +21.6 ps        +8.3 ps
gen4   +28.2 ps        +8.3 ps
shift  +577.0 ps       +8.3 ps
=====  ==============  ==============

- Detailed routing ended with no violation, and global routing with no
  overflow.
- The 16 chains hold 1,550 or 1,551 flops each (0.1% apart), and the placed
  utilization is 59.1% (floorplan and scan check).
- The clock tree check with routing parasitics passed: gate clock pins at
  most 56.5 ps at TT, the pins behind the gates 39.4 ps, the port registers
  within 30 ps of their mean at SS, TT and FF.
- 10 gate clock pins got a buffer of their own and 2 tree buffers a larger
  cell in the gate slew repair.

The pin table of the routed DEF (``flow/pin_table.py``) showed every pin on
the side it has in 1.3, but in another order along every edge: the pin placer
orders the pins by the placement, which changed. Chip integration keeps the
order of 1.3, so the floorplan step now gives the placer's places on each
edge to the pins in the order of ``rev2/pin_order.txt``, which
``flow/pin_order.py`` writes from the routed DEF of 1.3. A floorplan so made
had the order of 1.3 on all three edges. This layout was not signed off.

route-rev2-2
------------

Commit c492957: the same flow with the pin order of 1.3 (``make rev2-route``).
The floorplan step placed 748 pins on the west edge, 1,025 on the east and
36 on the north in the order of ``rev2/pin_order.txt``.

=====  ==============  ==============
mode   setup at SS     hold at FF
=====  ==============  ==============
gen5   +35.1 ps        +7.2 ps
gen4   +66.8 ps        +7.2 ps
shift  +574.7 ps       +5.4 ps
=====  ==============  ==============

- No routing violation, no overflow, 97,791 cells without fillers and taps.
- The gate slew repair gave 12 drivers a larger cell and 7 gate clock pins a
  buffer of their own.
- The clock tree check with routing parasitics first failed on the fclk port
  registers: u_flush/axm_wdata[40] arrived 32.7 ps from the mean of the 3,237
  fclk port registers, against the check's 30 ps. The specification's bar is
  5% of the period or 30 ps, whichever is more (62.5 ps for fclk, 50 ps for
  hclk in gen5), and the check now holds that bar. The hclk port registers
  stayed within 30 ps.

Its sign-off (signoff-rev2-1, ``runs/signoff-rev2.rst``) missed hold in shift
at FF by 0.014 ps, on u_flush/u_fifo_address/wr_gray[0] into its synchronizer's
first stage: the pointer launches on the hclk tree and the stage captures on
the tclk leaf of the fclk tree, and the sign-off's extraction gave that path
about 5 ps less than the flow's.

route-rev2-3
------------

Commit 12f27d6: the 2.0 layout asks for 10 ps of hold margin in its shift
sessions (``LAYOUT_SHIFT_HOLD_MARGIN``), against 5 ps elsewhere and in 1.x.

=====  ==============  ==============
mode   setup at SS     hold at FF
=====  ==============  ==============
gen5   +21.1 ps        +12.9 ps
gen4   +30.2 ps        +12.9 ps
shift  +573.3 ps       +10.9 ps
=====  ==============  ==============

- No routing violation, no overflow. 100,954 cells without fillers and taps,
  3,163 more than route-rev2-2, nearly all of them hold buffers of the shift
  sessions. That costs area against the 2.0 area goal.
- Clock tree check with routing parasitics: hclk skew 63.3 ps and fclk 29.1 ps
  across the register clock pins, insertion at most 372.7 ps (hclk, limit 380)
  and 268.1 ps (fclk, limit 350), gate clock pins at most 52.5 ps at TT, pins
  behind the gates 44.0 ps, the port registers at most 20.2 ps from their mean
  at SS, TT and FF.
- The project's checks on this layout passed: floorplan and scan (16 chains
  of 1,550 or 1,551 flops), scan shift through every chain, cells (SLVT
  5.86%, utilization 59.56%), clock mux, commit latency, four-state, doorbell
  order, the four-state runs of the synthesized and routed netlists, and
  the equivalence of the routed netlist to the 2.0 RTL (EQUIVALENT, 36 s).
  The scan shift check first failed, because its tracer did not follow
  clocks through the gates. It does now.

The picture of this layout, reduced to 640 pixels, is
``doc/images/layout-2.0.png``.
