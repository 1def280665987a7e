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
