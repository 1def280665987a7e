Power and register baseline of release 1.3
==========================================

Release 2.0 will move register enables from hold multiplexers into clock gates.
Every stored bit of 1.3 is a DFFHQN flop (a scan flop SDFH in the layout) whose
D comes from a multiplexer that selects the output of the flop while its enable
is low. Before the gated layout is judged we need the power of 1.3 by kind and
unit, and its registers by enable group.

Runs
----

baseline-power is the power check of the sign-off alone on the ECO layout
eco2-1 (``build/eco2/pnr``). It ran from the work tree of commit 5712230 on
2026-12-22, from 14:39 to 14:48 UTC, and ended::

  signoff run signoff/durban_cmb_eco2.toml --only power -j 4 --out build/signoff/baseline-power

  PASS  power        6 of 6 items passed, 540 s
  figures: power_mw=94.766
  SIGNOFF PARTIAL durban_cmb-eco2 (not signed off): 1 passed; not run: lock, design, bench, ...

The check simulated the workload test on the routed netlist for its activity
(3,966.651 ns, 100% of 433,676 pins annotated) and computed power in gen5 at SS
with the extracted parasitics. The total equals that of signoff-eco2.

The register tables come from ``flow/register_groups.py``, which reads a netlist
and prints one row per unit and group. It takes cell areas from the Liberty
files of the kit under FLOW_HOME. We ran it on three netlists::

  python3 flow/register_groups.py build/eco2/synth/durban_cmb.v
  python3 flow/register_groups.py build/eco2/pnr/final.v --power build/signoff/baseline-power/power/instances.tsv
  python3 flow/register_groups.py build/rev2/synth/durban_cmb.v --register-record build/rev2/synth/registers.tsv

These are the synthesized reference netlist of 1.3, the routed netlist of 1.3
with the power of each instance from baseline-power, and the first gated
synthesis of 2.0. The third run also checks every clock gate found in the
netlist against the register record of that synthesis, and all 24,808 inferred
registers agreed.

Power by kind
-------------

The group figures are those of ``build/signoff/baseline-power/report.json``.
We summed ``power/instances.tsv`` by kind to split them further, and the sums
match the clock, sequential, combinational and macro figures of the command
to 0.001 mW. The clock network holds the cells in the fan-in of a register or
macro clock pin: tree buffers, clock port buffers and the cells of the clock
muxes.

=============  =======  ===========  ============  ==========  ========  =====
kind           cells    internal mW  switching mW  leakage mW  total mW  share
=============  =======  ===========  ============  ==========  ========  =====
macros         8        21.21        0.55          1.03        54.79     57.8%
registers      24,857   22.73        0.42          0.09        23.25     24.5%
clock network  1,038    4.35         6.64          0.16        11.15     11.8%
logic          74,650   1.27         3.96          0.34        5.58      5.9%
fillers, taps  761,501  0            0             0           0         0
total          862,054  49.57        11.57         1.62        94.77
=============  =======  ===========  ============  ==========  ========  =====

- The macro total holds 32.0 mW that the limits add as active macro power
  (6 mW for each 256x256 and 2 mW for each 256x32 macro) on top of 22.79 mW
  from the macro Liberty. It is an estimate, as the command notes.
- Outside the macros the block uses 39.97 mW, and registers and the clock
  network take 86% of it. Register power is 98% internal power, drawn on
  every clock edge whether or not the register loads. A completion line flop
  whose data never switched in the workload (``u_cpl/lines[0]``) still drew
  0.94 uW. A closed clock gate stops that power and the leaf buffers behind
  it.
- Glitches are not counted, because the activity comes from a simulation
  without cell delays.

Power by unit
-------------

From ``build/signoff/baseline-power/power/instances.tsv`` by the first level of
the instance name. Cells that the layout flow added at the top stand in rows of
their own, and the eight SRAM macros (in the ``u_merge`` banks) in one row.

===================================  =======  ============  ========  ========  ========  =====
unit                                 cells    registers mW  logic mW  clock mW  total mW  share
===================================  =======  ============  ========  ========  ========  =====
SRAM macros                          8                                          54.794    57.8%
clock tree buffers                   1,031                            11.132    11.132    11.7%
u_merge                              26,988   7.367         1.208               8.575     9.0%
u_cpl                                14,537   4.603         0.038               4.641     4.9%
u_flush                              14,405   3.772         0.025               3.797     4.0%
u_ingress                            7,422    2.418         0.264               2.682     2.8%
repair cells                         8,953                  2.562               2.562     2.7%
u_fifo_r                             4,904    1.973         0.345               2.318     2.4%
u_fifo_ew                            7,427    1.850         0.034               1.883     2.0%
u_axi_sub                            2,242    0.389         0.169               0.558     0.6%
u_regs                               1,588    0.427         0.002               0.429     0.5%
top                                  2,004    0.005         0.355               0.359     0.4%
port buffers                         1,730                  0.289               0.289     0.3%
hold buffers                         4,189                  0.263               0.263     0.3%
u_fifo_db                            491      0.193         0.001               0.194     0.2%
u_fifo_er                            523      0.146         0.014               0.159     0.2%
u_fifo_b                             248      0.087         0.001               0.088     0.1%
clock muxes and reset synchronizers  57       0.019                   0.017     0.036     0.0%
ECO cells of 1.3                     111                    0.003               0.003     0.0%
spare cells                          1,740                  0.002               0.002     0.0%
===================================  =======  ============  ========  ========  ========  =====

The repair cells are the buffers and the remapped logic that the repair steps
of the flow inserted (``load_slew*``, ``rebuffer*``, ``fanout*``, ``remap*``).
The top row holds the synthesized top-level logic, its four registers and the
scan lockup latch.

Registers by group
------------------

Bits, enables, reset and hold multiplexers are from the synthesized netlist of
1.3, register power from the routed netlist with baseline-power, and the last
three columns (2.0) from the gated synthesis in ``build/rev2/synth``.

- An enable is one load condition of the RTL, as read from
  ``build/eco2/src/rtl``. Each entry, line or beat of storage has its own, and
  bits per enable is the width that one condition loads. A dash marks a group
  written every cycle.
- Hold muxes counts the registers whose D comes through a hold multiplexer, and
  mux um2 is the area of the cells on the path from the register's output back
  to its D, with an inverter of QN that serves only that path.
- 2.0 gated counts the registers whose clock comes from an ICG, 2.0 gates the
  ICGs that serve the group, and 2.0 muxes the hold multiplexers left.

=========  =====================================  ======  =======  ===============  =====  ==========  =======  ===========  =========  =========  =========
unit       group                                  bits    enables  bits per enable  reset  hold muxes  mux um2  register mW  2.0 gated  2.0 gates  2.0 muxes
=========  =====================================  ======  =======  ===============  =====  ==========  =======  ===========  =========  =========  =========
u_merge    tracker entries                        4,792   16       297 / 302        no     4,792       721.8    4.397        2,416      80         2,376
u_merge    bank issue registers                   1,204   4        301              no     1,204       141.3    1.309        1,204      40         0
u_merge    bank read registers                    1,192   8        5 / 293          no     1,192       190.5    1.206        1,192      44         0
u_merge    control and status                     196     6        1 / 2            some   8           1.1      0.211        0          0          8
u_merge    tracker pointers                       96      40       1 to 4           some   80          12.9     0.102        0          0          80
u_merge    doorbell slots                         80      4        20               no     80          11.9     0.076        80         4          0
u_merge    read slots                             63      4        1 to 16          some   29          4.4      0.066        11         1          17
u_cpl      completion lines                       4,096   16       256              no     4,096       555.3    3.867        0          0          4,096
u_cpl      commands                               396     4        99               no     396         58.9     0.374        396        16         0
u_cpl      completion output register             355     2        1 / 354          some   355         52.4     0.335        0          0          355
u_cpl      pointers and control                   26      5        3 to 5           yes    20          3.2      0.027        0          0          20
u_ingress  non-posted entries                     904     8        113              no     904         143.2    0.853        0          0          904
u_ingress  request input and skid registers       673     2        335 / 336        some   671         94.7     0.806        0          0          671
u_ingress  parse stage registers                  494     7        1 to 308         some   491         63.0     0.563        306        10         185
u_ingress  queue bounds                           192     -        -                no     0           0.0      0.181        0          0          0
u_ingress  pointers and control                   16      2        4                yes    8           1.5      0.015        0          0          8
u_flush    FIFO storage (u_flush/u_fifo_flush)    2,304   8        288              no     2,304       369.3    2.175        0          0          2,304
u_flush    flush skid beats                       864     3        288              no     864         126.0    0.816        0          0          864
u_flush    write manager output registers         341     4        1 to 289         some   339         53.0     0.258        0          0          339
u_flush    FIFO storage (u_flush/u_fifo_address)  156     4        39               no     156         23.2     0.147        0          0          156
u_flush    pointers and control                   144     30       1 to 10          some   90          13.1     0.137        0          0          90
u_flush    dirty and pending groups               128     65       1 / 64           some   128         18.1     0.117        0          0          128
u_flush    FIFO storage (u_flush/u_fifo_result)   4       4        1                no     4           0.6      0.003        0          0          4
u_axi_sub  read data output register              264     2        1 / 263          some   264         42.4     0.279        0          0          264
u_axi_sub  request registers                      116     11       1 to 23          some   116         13.9     0.089        0          0          116
u_axi_sub  response and doorbell registers        28      4        1 to 20          some   28          4.7      0.021        0          0          28
u_regs     configuration registers                388     35       10 to 20         yes    388         54.0     0.366        0          0          388
u_regs     register read data                     32      1        32               no     32          4.7      0.030        32         1          0
u_regs     error counters                         32      2        16               yes    32          4.2      0.030        0          0          32
u_fifo_ew  FIFO storage (u_fifo_ew)               2,432   8        304              no     2,432       386.5    1.801        0          0          2,432
u_fifo_r   FIFO storage (u_fifo_r)                2,104   8        263              no     2,104       306.5    1.924        0          0          2,104
u_fifo_er  FIFO storage (u_fifo_er)               128     8        16               no     128         20.5     0.093        0          0          128
u_fifo_db  FIFO storage (u_fifo_db)               160     8        20               no     160         23.3     0.151        0          0          160
u_fifo_b   FIFO storage (u_fifo_b)                48      8        6                no     48          6.6      0.045        0          0          48
top        control and status                     4       2        1                some   2           0.3      0.004        0          0          2
all        synchronizers                          246     -        -                some   0           0.0      0.219        0          0          0
all        FIFO pointers                          158     -        -                yes    0           0.0      0.154        0          0          0
total                                             24,856  343                              23,945      3,527.1  23.248       5,637      196        18,307
=========  =====================================  ======  =======  ===============  =====  ==========  =======  ===========  =========  =========  =========

The register power total includes 0.001 mW of the scan lockup latch, which only
the layout has.

- 23,946 of the 24,856 bits of 1.3 sit behind an enable, and they draw 22.36 mW
  of the 23.25 mW of register power. Only the synchronizers, FIFO pointers,
  queue bounds and some status flags are written every cycle.
- Hold multiplexers take 3,527.1 um2, 13.7% of the synthesized area of
  25,737.0 um2 and 26% of its standard cell area. They switch little and drew
  0.55 mW in baseline-power.
- Storage with one enable per entry, line or beat (tracker entries, completion
  lines, FIFO storage, non-posted entries, flush skid beats, commands and
  doorbell slots) holds 18,468 bits and 16.72 mW of register power.

First gated synthesis
---------------------

The gated synthesis of 2.0 places 5,637 bits behind 196 ICGx5 gates: the bank
issue and read registers, the commands, the doorbell slots, the west half of the
tracker entries, the west parse stage, the register read data and the west read
slot. These bits drew 5.60 mW in 1.3. Synthesis reports 16,034 bits left
ungated because their enables arrive late or are not timed. Among them are
15,576 bits of per-entry storage that drew 14.06 mW: the completion lines, all
eight FIFO storages, the east half of the tracker entries, the non-posted
entries and the flush skid beats. The port registers stay ungated on purpose.

==========================  ===============  ===============
figure                      1.3 (eco2)       2.0 (rev2)
==========================  ===============  ===============
registers                   24,856           24,856
registers behind a gate     0                5,637
clock gates (inferred)      0                196
hold multiplexers           23,945           18,307
hold multiplexer area um2   3,527.1          2,720.8
synthesized area um2        25,737.0         24,974.3
==========================  ===============  ===============

The 762.7 um2 less area is mostly the 806.3 um2 of hold multiplexers that the
gates replace, less the 62.9 um2 of the gates themselves.

Not run and unchecked
---------------------

- Only the power check ran. The other checks of the ECO layout stand as
  signoff-eco2 left them. No 2.0 power exists, because there is no 2.0 layout
  yet, so the 2.0 columns are register counts from its synthesis alone.
- Power is that of the gen5 workload at SS. Gen4, shift and the typical corner
  were not run.
- The enables are the RTL load conditions as the rule table of the script
  writes them. They were read from the RTL, not derived from the netlist. In
  the control rows a condition that several vectors share may be counted once
  for each vector.
- Hold multiplexers are found by structure, within two logic levels of D. The
  search finds one for 23,945 of the 23,946 enabled bits of the synthesized
  netlist and for 23,824 in the routed netlist, where the repair steps
  rebuffered and remapped some, so the 0.55 mW misses about 120 bits. For a counter the path
  includes a part of its incrementer.
- The script exits 1 with the cause when a register matches no group, a clock
  gate differs from the register record, an instance has no power or no Liberty
  file is given. Each was seen once on a bad input in ``build/baseline``: a
  netlist copy with ``u_cpl/lines[17]`` renamed, a record copy without the gate
  of ``u_merge/u_bank2/data_q[7]`` and a power table without ``u_cpl/lines[5]``.
