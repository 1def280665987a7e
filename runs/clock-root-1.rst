Clock roots at their ports
==========================

On final-5 the fclk clock gate u_fclk_mux/u_icg_fclk stood at the end of
219 um of unbuffered port wire. Both clock muxes stood at (80, 131) and
(90, 133) um, under the tclk and test_mode pins on the north edge (x = 88 um).
Before the tree their only placed neighbours are those pins and their port
buffers, and the placer drew them north. The fclk registers centre at
(226, 122) um, 67 um from the fclk pin, so the fclk clock ran 200 um west on
its port wire and the tree ran back east to its registers.

The clock tree check of commit 2a620c8, which holds every mux clock pin
to 60 ps at TT, fails on the routed layout of final-5, rebuilt from a clean
clone of commit 032807c (identical figures to the record of final-5)::

  ok    gen5 fclk: register latency 92.7 to 317.1 ps (insertion limit 350), skew 34.4 ps (limit 80)
  ok    gen5 at TT: u_clock_mux/u_icg_pclk5/CLK clock slew 45.8 ps (limit 60, hclk)
  FAIL  gen5 at TT: u_fclk_mux/u_icg_fclk/CLK clock slew 152.8 ps (limit 60, fclk)
  FAIL  gen4 at TT: u_fclk_mux/u_icg_fclk/CLK clock slew 152.8 ps (limit 60, fclk)
        worst mux clock pin at TT: u_fclk_mux/u_icg_fclk/CLK 152.8 ps in gen5 (limit 60)
  2 failed

The runs below were made in scratch folders from the flow of commit 83fb386
with spare clusters of 16 gates (commit ddd0b28). root-1 lacked that commit's
tclk buffer step.

root-1: muxes moved to their ports
----------------------------------

The tree stage now moves each mux onto the line from its port buffers to the
mean of its registers, 40 um from the buffers (hclk mux to (43, 106), fclk
mux to (251, 119)), and gives each test clock gate a buffer beside it, since
the tclk pin is now 113 and 216 um away. Every mux clock pin read at most
28.6 ps at TT on the tree stage, and the fclk insertion fell by 90 ps.

The routed layout missed setup in gen5 and gen4 by 20.4 ps::

  Startpoint: axm_awready (input port clocked by fclk)
  Endpoint: u_flush/axm_wdata[32]$_DFFE_PP_
     1    0.6   10.9   29.5 1299.6 ^ hold73934/Y (BUFx2_ASAP7_75t_R)
     1    0.7   11.7   25.3 1324.9 ^ hold73935/Y (BUFx2_ASAP7_75t_R)
     1    0.9   13.0   26.3 1351.2 ^ hold76843/Y (BUFx2_ASAP7_75t_R)
     1    0.7   13.6   33.4 1384.6 ^ hold77353/Y (BUFx4_ASAP7_75t_R)
                             -20.4   slack (VIOLATED)

The same endpoint had 120 ps of hold slack in gen5 at FF, so the four hold
buffers came from shift. In shift tclk reached the east mux over 216 um of
signal wire from the BUFx2 that port buffering gives tclk, and it reached the
fclk registers at 247 to 292 ps at FF, against 152 to 184 ps on final-5. The
east inputs in shift are held from a register near the mean arrival, with
no common clock path to take off, so the larger latency cost more of the 5%
derate. Shift hold repair at the tree stage inserted 1,287 buffers, and the
routed hold repair another 2,001, where the layout without the move needed
440 and none.

root-2: tclk on the clock layers
--------------------------------

The tclk pin's buffer becomes a BUFx12f in SLVT, like the other clock ports,
and its nets to the two test clock gate buffers become clock nets on the
double-width rule that later repair leaves alone. tclk then reached the fclk
registers at 198 to 238 ps at FF, and shift hold repair needed 942 buffers at
the tree stage and 1,069 on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps)
     - spares, old roots
     - root-1
     - root-2
   * - gen5 setup WNS, slow
     - +22.1
     - -20.4
     - +28.4
   * - gen4 setup WNS, slow
     - +32.6
     - -20.4
     - +32.1
   * - shift setup WNS, slow
     - +490.2
     - +424.6
     - +334.3
   * - hold WNS, fast
     - +5.1
     - +7.9
     - +9.3
   * - worst mux clock pin at TT, tree stage
     - 221.0
     - 28.6
     - 28.6
   * - hclk insertion, tree stage
     -
     - 305.1
     - 305.2
   * - hclk insertion, routed
     - 291.3
     - 301.0
     -
   * - fclk insertion, tree stage
     -
     - 228.5
     - 228.6
   * - fclk insertion, routed
     - 316.1
     - 220.2
     -

The first column is the flow of commit ddd0b28 (spares, muxes where the placer
put them). Insertion is the clock tree check's at the slow corner with 5%
derates, from placement estimates at the tree stage and from extraction on the
routed layout. With the port wires short, the tree stage's estimate lies 4 to
8 ps above the routed figure, where final-2 had read 76 ps above it, so
``make cts`` passes the clock tree check. Setup and hold are the flow's reports
on the routed and extracted layout. The slews at TT in the second and third
columns are the check's typical sessions. The slew in the first column was
read in a scratch session from placement estimates. The routed insertion of
root-2 is left out, because the check that read it extracted without the
platform's via resistances (see final-6).
