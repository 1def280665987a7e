Layout checks of sign-off on the routed layout
==============================================

We ran sign-off's layout and timing checks on the final DEF of the routing run
(``signoff run signoff/durban_cmb.toml --only
slack,electrical,clocks,placement,routing,antenna,grid,macros``). The machine
was shared, so the run took about 40 minutes.

Result
------

==========  ======  ==============================================================
check       result  items
==========  ======  ==============================================================
placement   PASS    4 of 4
grid        PASS    7 of 7
macros      PASS    11 of 11
antenna     N/A     the kit has no antenna rules
slack       FAIL    62 of 63: setup/gen5/SS -94.1 ps, one endpoint
electrical  FAIL    18 of 19: port_buffers (fclk, pclk4, pclk5)
clocks      open    not finished when this was written
routing     open    not finished; its router check of one window marks 21 to 58 faults
==========  ======  ==============================================================

From the report::

  fail setup/gen5/SS: -0.094072 ns (at least 0), pf_flush_req to u_flush/u_sync_request/stage1$_SDFF_PP0_/D; 1 of 75635 endpoints miss, by 0.09407 ns in all
  fail port_buffers: 3 ports meet logic with no buffer or pad between: fclk, pclk4, pclk5

Hold passes in every mode and corner (worst +12.1 ps, gen4 at FF), and every
other setup check passes. The setup miss is the ``pf_flush_req`` path of the
route record: eight hold buffers that the routed repair in shift put on it
cost gen5 about 120 ps. The path needs a change of its constraints or of
cmb_flush, and the layout can't hold both modes on it as they stand.

The clock ports had no buffer because placement buffers every port but the
clocks. Placement now puts a BUFx12f at each of them, and the final layout
comes from that run (see the route record); it has not been through this check.

The routing check's router, reading the DEF afresh, marks end-of-line keep-out,
end-of-line spacing, metal spacing, corner spacing and minimum width faults in
the window it checks (``routing/tile17*.rpt``, for example a minimum width on
M6 of ``net63291`` at 150.94, 4.93 um), where the router that made the layout
reports none on its database, also when run again on the final database. The
final DEF holds as many patches as the detailed route's (134,907 against
134,641 rectangles), so lost patches do not explain them; the cause was not
settled.

Not checked
-----------

Power, IR drop, DRC and LVS were not in this run.
