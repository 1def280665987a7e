Clock trees of release 2.0
==========================

The first gated placements of 2.0 (``make rev2-place``) were judged on trial
trees before the tree step was changed. The register arrivals below are at SS
in gen5, read from the trees with placement parasitics, for the hclk
registers behind the 196 gates of synth-rev2-1 against the ungated ones.

cts-rev2-trial: the builder's balance across gates
--------------------------------------------------

=======================================================  ================  ================
tree                                                     gated, ps         ungated, ps
=======================================================  ================  ================
all nets in one call, gated nets listed                  348 to 450 (378)  288 to 300 (296)
the same, no tree waits for another (CTS-0957 off)       348 to 450 (378)  288 to 300 (296)
the same, gated nets listed first                        348 to 491 (378)  288 to 300 (296)
gated nets not listed                                    265 to 326 (296)  286 to 300 (296)
gated nets in a call of their own before the roots       289 to 324 (307)  290 to 306 (300)
=======================================================  ================  ================

Medians in parentheses, p5 to max for the gated and p5 to p95 for the ungated
registers.

- In one call the builder builds the root trees without the insertion of the
  trees behind the gates, so the gated registers came about 80 ps late. The
  order of the list and the wait for hold between trees made no difference.
- Left off the list, the nets behind the gates get no tree. Their registers
  balanced, but the gates then drove up to 32 spread clock pins at 239 ps
  slew.
- Built first, in a call of their own, the trees behind the gates are known to
  the roots' call, which balances them against the ungated registers. The
  tree step (``flow/cts.tcl``) now does that.

cts-rev2-1 to -4: the tree step on the gated netlist
----------------------------------------------------

With synth-rev2-2 (738 gates) and the tree step as changed above, the clock
tree check (``make rev2-cts``) found three faults, mended one at a time:

- The macros take their clock buffer from the leaf nearest their pin. With
  gates, that leaf could be one behind a gate: the byte-valid macro of bank 0
  hung behind a gate, so it would miss the edges that the gate held back. The
  macros now take leaves of ungated registers only.
- Ten gate clock pins and 16 buffer inputs behind gates passed 60 ps at TT
  (worst 70.5 ps). A gate's clock pin loads its leaf net with 2.19 fF,
  against 0.48 fF for a scan flop. The builder's bound on sink slew
  (-max_sink_slew, 80 ps at SS) cleared the pins behind the gates, but not the
  gates' own clock pins, six of which hung on one BUFx12f leaf spread over the
  core. A repair after the trees (``repair_gate_slew`` in
  ``flow/clock_gates.tcl``) gives a pin over the limit at SS a larger driver,
  or a buffer of its own beside it where the driver is the largest.
- The timer's skew report counted each gate's enable check as skew (117.6 ps
  between the register that launches an enable and the gate's early clock
  pin). The clock tree check now judges the skew across the register clock
  pins where gates exist, and prints the timer's figure.
