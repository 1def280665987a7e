Clock port nets kept from repair
================================

final-4 is final-3 rebuilt from the tree stage on (commit 0df9267), with its
synthesis and placement copied, since neither stage's inputs had changed. The
tree stage now marks the three clock port nets as not to be touched by later
repair, and drives the mux flops from a BUFx4f.

The repair kept out of the fclk port wire, and fclk insertion fell from 432.3
to 372.5 ps. That is still over the 350 ps target::

  FAIL  gen5 fclk: register latency 144.7 to 372.5 ps (insertion limit 350), skew 44.1 ps (limit 80)

Cause. With no register clock pin left on them, the port nets were written as
signal nets (``USE SIGNAL`` in the DEF, against ``USE CLOCK`` on final-2). The
router therefore took the 220 um fclk wire off the clock layers (M5 and M6)
and gave it 43.7 fF of wire. The fclk clock gate then saw 310 ps of slew::

     2   45.9   16.6   18.2 1273.9 ^ fclk_port_buffer61733/Y (BUFx12f_ASAP7_75t_SL)
               309.9   93.6 1367.5 ^ u_fclk_mux/u_icg_fclk/CLK (ICGx2_ASAP7_75t_SL)

Fix (commit 55218ab). The tree stage marks the port nets as clock nets, so they
are routed on the clock layers with the clock rule again. final-5 is rebuilt
from the tree stage on with this change.

=====================================  ========  ========
figure (ps)                            final-3   final-4
=====================================  ========  ========
gen5 setup WNS, slow corner            +17.6     +9.4
hold WNS, fast corner                  +9.6      +9.6
fclk insertion and skew (routed)       432 / 30  373 / 44
slew at the fclk gate, TT              113       323
=====================================  ========  ========

The TT slews were read with the flow's extracted parasitics and the TT
libraries in a scratch timing session, which is not part of the flow.
