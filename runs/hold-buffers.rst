Hold buffers of the top and the ECO's setup buffering
=====================================================

The frozen top holds 12,686 cells that hold repair placed or resized. Of
them, 12,615 are delay cells (``HB1xp67`` to ``HB4xp67``). 12,594 of these
carry hold repair's names, and 21 are setup repair's buffers that hold repair
later changed into delay cells. The other 71 are plain buffers under hold
repair's names. The figure of 12,615 in the status of the project overview
counts the delay cells alone. This record
sorts all 12,686 by the paths they pad at FF, and then traces the buffers that
the kit update's ECO added in its setup repair. No design, constraint or flow
file was changed for it.

Run holdbuf-1
-------------

``scripts/hold_buffers.tcl`` runs in a layout session of the router on the
final frozen top with the ECO stage's SPEF and the routed lane's views, as the
project's own checks read them. It follows each hold buffer forward through
combinational cells to the timing endpoints that it feeds, and for each such
endpoint it reports the worst hold path that passes any of its buffers, once
with the constraints' 5% derates and once without them. A third session times
the same paths on fresh global routes with the flow's wire estimates.
``scripts/hold_buffers.py`` sorts the endpoints into classes by the start and
end of that path and writes the first four tables below.

For the ECO, ``scripts/eco_buffers.tcl`` reads the ECO's final top at SS with
its own extraction under the update's rules. It takes every buffer that the
frozen netlist lacks and that hold repair did not name, walks back through the
added buffers to the original driver of the net, and reports the worst setup
path through each buffer and each driver. ``scripts/eco_limits.tcl`` repeats
in memory the ECO's steps before its setup repair (banned cells replaced, every
wire removed, fresh global routes and estimates) on the frozen database that
the ECO starts from. It runs four times, with and without the replaced cells,
and with the update's layer values or the kit's. ``scripts/eco_buffers.py``
writes the last five tables, and it stops unless the replay of the ECO starts
at the ECO's own slacks (-154.4 ps of setup at SS, -18.0 ps of hold at FF),
which it does.

``make record-hold-buffers`` runs every session, with two threads, and writes
the tables into ``build/holdbuf``. Run at commit e94b464, it gave the tables
below line for line. The sessions
ran at commit d224a62 and took 72 s together. The tables were written by the
scripts of commit 7bd3148, which differ from those of d224a62 only in the
tables' form (a column heading and the sign of a rounded zero). The inputs
were these files of the build folder:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 12 digits
   * - ``build/lpm_top/final/lpm_top.odb`` (frozen top, 42,320 cells of
       5,535.9 um2, as in sign-off)
     - 01f055c8c877
   * - ``build/lpm_top/eco/lpm_top.spef`` (its wires, the kit's rules)
     - b75d74d44706
   * - ``build/lpm_top/eco/lpm_top.odb`` (the ECO's starting database)
     - c5c431032ad0
   * - ``build/lpm_top/kit_final/lpm_top.odb`` (ECO top)
     - b7805eec459c
   * - ``build/lpm_top/kit_eco/lpm_top.spef`` (its wires, the update's rules)
     - 052fd3e6539c

Classes of the frozen top's hold buffers
-----------------------------------------

.. list-table:: Classes by the start and end of the padded path
   :header-rows: 1

   * - Class
     - Path
   * - committed set into staging set
     - from a register of the decoder's committed set (``u_cfg_dec.cm_*``)
       into the D pin of a staging register (``tap_value``, ``first_value``,
       ``count_value``, ``stage_*``), the refill
   * - scan hops
     - into a scan input (SI), a lane's scan input or a scan output port
   * - staging set into committed set
     - the commit copy, the reverse of the first class
   * - committed set into the sequencer's active tables
     - from ``u_cfg_dec.cm_*`` into ``u_seq`` (span table, bin, span and
       accumulation counts)
   * - tap ports into the distributor's port registers
     - from the ``tap_*`` ports into ``u_dist``
   * - lane outputs into top registers
     - from a lane pin, 306 of them the profile data and valid into
       ``u_readout``
   * - top registers into lane inputs
     - into a lane pin, mostly the coefficients from the committed set
   * - management ports into the configuration ingress
     - from the ``cfg_*`` ports into ``u_cfg_in``
   * - other top paths
     - the rest, 23 of them inside ``u_dist``

.. list-table:: Clocks of the hold-repaired endpoints, func at FF (ps, min / median / max)
   :header-rows: 1

   * - Class
     - Endpoints
     - Launch clock
     - Capture clock
     - Split point (endpoints)
     - Split point arrival without OCV
     - Skew after CRPR
     - Skew without OCV
   * - committed set into staging set
     - 1,295
     - 245.2 / 249.5 / 257.3
     - 282.6 / 291.5 / 298.5
     - ``clkbuf_leaf_0_clk_core/Y`` (783), ``clkbuf_2_0__f_clk_core/Y`` (512)
     - 86.0 / 115.6 / 115.6
     - 16.4 / 27.2 / 39.0
     - 1.4 / 10.5 / 20.5
   * - scan hops
     - 2,313
     - 67.7 / 250.0 / 259.8
     - 78.7 / 289.1 / 298.4
     - ``clkbuf_leaf_0_clk_core/Y`` (1144), ``clkbuf_2_0__f_clk_core/Y`` (730) and 30 more
     - 0.0 / 115.6 / 262.2
     - 0.2 / 23.1 / 39.7
     - -4.5 / 8.3 / 21.6
   * - staging set into committed set
     - 1,140
     - 244.9 / 252.3 / 258.0
     - 282.0 / 287.8 / 297.6
     - ``clkbuf_leaf_0_clk_core/Y`` (734), ``clkbuf_2_0__f_clk_core/Y`` (406)
     - 86.0 / 115.6 / 115.6
     - 11.6 / 21.9 / 33.9
     - -3.8 / 5.6 / 15.3
   * - committed set into the sequencer's active tables
     - 254
     - 247.1 / 249.6 / 251.6
     - 290.6 / 291.9 / 292.8
     - ``clkbuf_leaf_0_clk_core/Y`` (254)
     - 115.6 / 115.6 / 115.6
     - 23.9 / 26.7 / 29.4
     - 8.6 / 11.4 / 14.2
   * - tap ports into the distributor's port registers
     - 429
     - 251.7 / 251.7 / 251.7
     - 273.4 / 279.0 / 291.4
     - ``clkbuf_2_0__f_clk_core/Y`` (429)
     - 86.0 / 86.0 / 86.0
     - 21.7 / 27.3 / 39.7
     - -4.6 / 0.8 / 12.6
   * - lane outputs into top registers
     - 315
     - 256.9 / 259.8 / 263.8
     - 274.3 / 284.2 / 289.6
     - ``clk_core`` (315)
     - 6.8 / 6.8 / 6.8
     - 10.5 / 24.5 / 29.8
     - -9.5 / 4.2 / 9.3
   * - top registers into lane inputs
     - 87
     - 235.5 / 250.2 / 256.8
     - 273.6 / 277.0 / 281.7
     - ``clk_core`` (87)
     - 6.8 / 6.8 / 6.8
     - 16.8 / 26.4 / 41.5
     - -3.4 / 6.3 / 22.3
   * - management ports into the configuration ingress
     - 27
     - 67.7 / 67.7 / 67.7
     - 78.0 / 79.5 / 79.9
     - ``clkbuf_0_clk_mgmt/Y`` (27)
     - 25.6 / 25.6 / 25.6
     - 10.3 / 11.9 / 12.3
     - 3.1 / 4.5 / 4.9
   * - other top paths
     - 32
     - 240.0 / 245.8 / 251.2
     - 275.8 / 281.8 / 291.5
     - ``clkbuf_3_0_0_clk_core/Y`` (15), ``clkbuf_4_0_0_clk_core/Y`` (8) and 7 more
     - 117.1 / 154.3 / 262.7
     - 0.0 / 16.0 / 30.0
     - -0.1 / 4.0 / 15.6

.. list-table:: Inserted delay and hold slack, func at FF (ps, min / median / max)
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers on the path
     - Inserted delay
     - Slack with
     - Slack without
     - Endpoints without: under 0 / 0 to 10 / 10 and over
     - Extracted less global-route slack
   * - committed set into staging set
     - 1,295
     - 1 / 3 / 5
     - 12.9 / 40.7 / 77.3
     - 23.0 / 50.2 / 89.5
     - -6.3 / 10.4 / 29.1
     - 56 / 552 / 687
     - -5.0 / 9.5 / 33.0
   * - scan hops
     - 2,313
     - 1 / 2 / 4
     - 13.1 / 36.2 / 88.2
     - 7.4 / 35.2 / 104.2
     - -42.8 / -1.5 / 47.1
     - 1,387 / 742 / 184
     - -24.1 / 2.5 / 36.4
   * - staging set into committed set
     - 1,140
     - 1 / 1 / 3
     - 13.1 / 16.0 / 44.6
     - 17.0 / 33.1 / 55.7
     - -7.1 / 10.9 / 29.5
     - 81 / 431 / 628
     - -23.9 / -0.9 / 13.9
   * - committed set into the sequencer's active tables
     - 254
     - 1 / 3 / 3
     - 13.0 / 37.4 / 54.3
     - 34.6 / 44.6 / 55.4
     - 0.5 / 8.9 / 29.4
     - 0 / 148 / 106
     - 0.3 / 4.9 / 8.6
   * - tap ports into the distributor's port registers
     - 429
     - 1 / 4 / 6
     - 12.5 / 87.0 / 106.5
     - 28.2 / 46.9 / 67.6
     - -48.8 / -40.4 / 47.5
     - 416 / 0 / 13
     - 2.3 / 10.6 / 22.1
   * - lane outputs into top registers
     - 315
     - 1 / 4 / 6
     - 21.5 / 88.4 / 135.1
     - 66.1 / 113.1 / 166.7
     - 0.3 / 24.5 / 62.5
     - 0 / 26 / 289
     - 12.8 / 36.9 / 62.0
   * - top registers into lane inputs
     - 87
     - 1 / 2 / 3
     - 13.2 / 25.3 / 45.0
     - 68.8 / 90.3 / 153.7
     - 49.4 / 65.4 / 137.4
     - 0 / 0 / 87
     - -50.1 / -27.8 / 1.1
   * - management ports into the configuration ingress
     - 27
     - 1 / 2 / 2
     - 12.7 / 24.7 / 26.3
     - 21.5 / 36.4 / 39.0
     - 8.1 / 11.9 / 14.4
     - 0 / 3 / 24
     - -0.5 / 1.2 / 2.1
   * - other top paths
     - 32
     - 1 / 1 / 3
     - 13.1 / 15.6 / 41.9
     - 28.1 / 46.9 / 137.9
     - 13.6 / 30.0 / 124.8
     - 0 / 0 / 32
     - -5.2 / 10.6 / 37.3

.. list-table:: Hold buffers by class, each buffer counted once (area in um2, leakage at TT in nW)
   :header-rows: 1

   * - Class
     - Buffers
     - From placement
     - From clock tree
     - From routing
     - Area
     - Leakage
   * - committed set into staging set
     - 2,318
     - 0
     - 648
     - 1,670
     - 142.6
     - 116.1
   * - scan hops
     - 3,697
     - 6
     - 2,084
     - 1,607
     - 234.1
     - 179.3
   * - staging set into committed set
     - 1,420
     - 0
     - 495
     - 925
     - 82.8
     - 72.6
   * - committed set into the sequencer's active tables
     - 438
     - 2
     - 74
     - 362
     - 25.6
     - 22.4
   * - tap ports into the distributor's port registers
     - 1,739
     - 31
     - 855
     - 853
     - 125.0
     - 79.0
   * - lane outputs into top registers
     - 1,298
     - 4
     - 63
     - 1,231
     - 96.9
     - 58.7
   * - top registers into lane inputs
     - 0
     - 0
     - 0
     - 0
     - 0.0
     - 0.0
   * - management ports into the configuration ingress
     - 34
     - 0
     - 1
     - 33
     - 2.0
     - 1.8
   * - other top paths
     - 35
     - 0
     - 0
     - 35
     - 2.0
     - 1.8
   * - shared by classes
     - 1,707
     - 8
     - 11
     - 1,688
     - 103.7
     - 88.0

.. list-table:: Hold buffers by cell
   :header-rows: 1

   * - Cell
     - Instances
     - Area (um2)
     - Leakage at TT (nW)
   * - ``BUFx2_ASAP7_75t_R``
     - 69
     - 5.0
     - 9.4
   * - ``BUFx4_ASAP7_75t_R``
     - 2
     - 0.2
     - 0.5
   * - ``HB1xp67_ASAP7_75t_R``
     - 9,160
     - 534.2
     - 468.7
   * - ``HB2xp67_ASAP7_75t_R``
     - 2,065
     - 150.5
     - 85.7
   * - ``HB3xp67_ASAP7_75t_R``
     - 1,176
     - 102.9
     - 47.0
   * - ``HB4xp67_ASAP7_75t_R``
     - 214
     - 21.8
     - 8.5
   * - all
     - 12,686
     - 814.7 (14.7% of the top's cells)
     - 619.8 (2.6% of the top's cells)

The class counts at FF in func are 1,295 endpoints committed into staging,
2,313 scan hops, 1,140 staging into committed, 254 into the sequencer's active
tables, 429 tap ports, 315 lane outputs, 87 lane inputs, 27 management ports
and 32 others, 5,892 endpoints in all. Of the 12,686 buffers, 1,707 feed
endpoints of more than one class, most of them ahead of a fork to a
register's D pin and to the next flop's scan input.

The decoder's four classes are register-to-register paths with one gate
between, clocked through different clock gates. The committed set's gate
hangs on the first leaf buffer of the tree (``clkbuf_leaf_0_clk_core``, 116 ps
from the pin without derates) and drives a gated tree of its own, while the
staging tables' gates sit at the leaves of the main tree. Launch and capture
therefore share only the first 86 to 116 ps of about 250 to 290 ps of latency,
and on the rest the derates widen the skew. Between committed and staging sets
the median skew is 27.2 ps after CRPR against 10.5 ps without derates, and the
paths carry a median of 40.7 ps of buffers. Scan hops join flops under
different gates in the same way, because the chains are stitched by place, and
1,387 of them would miss hold without their buffers.
The tap inputs' minimum delay is 0 from the mean clock arrival, while the port
registers are clocked a median of 27.3 ps after it, so each tap bit carries
about four buffers (87 ps) and 416 of the 429 would miss without them.

Some buffers are more than the final wires need. Without their buffers, 289
of the 315 lane-output endpoints would still keep the 10 ps margin at the
final extraction, as would 2,050 of the 5,892 endpoints in all, while 1,940
would miss hold and 1,902 would lie between 0 and 10 ps. 1,231 of the
lane-output buffers came from the routing stage's repair, which worked on
global routes, and on global routes these paths read a median of 36.9 ps (up
to 62.0 ps) less hold slack than on the extracted wires.

Shift adds nothing. The flow's hold repair read the func constraints only, and
the shift constraints give the same 5,892 endpoints, the same paths and the
same slacks to 0.01 ps at FF:

.. code-block:: text

   hold buffers 12686, endpoints 5892, of which 0 with no timed path through a buffer
   shift at FF: 5892 endpoints in common with func, slack through the buffers differs by at most 0.00 ps,
     0 endpoints short of 10 ps without buffers in shift alone
   hold buffers 12686, endpoints 5892, of which 18 have a worse hold path that passes none of their
     buffers (worst +7.4 ps)

The hold buffers take 814.7 um2, 14.7% of the top's cell area, and 619.8 nW of
leakage at TT, 2.6% of that of the top's cells by the Liberty tables.

The ECO's setup buffering
-------------------------

.. list-table:: Buffers that the ECO added outside hold repair
   :header-rows: 1

   * - Name prefix
     - Setup repair
     - Slew repair after detailed routing
   * - ``load_slew``
     - 5,882
     - 15
   * - ``max_length``
     - 70
     - 0
   * - ``rebuffer``
     - 819
     - 0
   * - all
     - 6,771
     - 15

The ECO's netlist holds 6,786 buffers that the frozen netlist lacks and that
hold repair did not name. Setup repair added 6,771 of them and removed 38
frozen buffers, a net gain of 6,733, and the slew repair after detailed
routing added the other 15, found by their absence from the SPEF written
before it. The figure of 5,897 counts the ``load_slew`` buffers alone. The
repair's log gives 819 buffers after its buffering pass, which took the worst
end from -154.4 to +7.7 ps by the repair's own reckoning, and 6,771 at its
end, at +26.7 ps. The
same call added 369 hold buffers and the hold repair after it 3,999, which
make the ECO's 4,368 new hold buffers.

.. list-table:: Added buffers by the units that their worst setup path joins, at SS (slack in ps, min / median / max)
   :header-rows: 1

   * - Start unit to end unit
     - ``rebuffer``
     - ``load_slew`` and ``max_length``
     - Setup slack through the buffer
   * - ``u_dist`` to ``u_dist``
     - 0
     - 921
     - 143.6 / 470.4 / 749.9
   * - ``u_cfg_dec`` to ``u_cfg_dec``
     - 137
     - 760
     - 40.6 / 151.9 / 644.4
   * - ``u_readout`` to ``u_readout``
     - 33
     - 781
     - 40.2 / 280.7 / 741.0
   * - ``lane`` to ``u_readout``
     - 56
     - 740
     - 97.5 / 323.3 / 533.3
   * - ``u_dist`` to ``lane``
     - 1
     - 527
     - 188.1 / 402.1 / 545.4
   * - ``u_span_fit`` to ``u_span_fit``
     - 163
     - 322
     - 32.9 / 162.0 / 749.5
   * - ``u_cfg_dec`` to ``lane``
     - 31
     - 371
     - 119.6 / 228.2 / 489.2
   * - ``u_seq`` to ``u_seq``
     - 137
     - 103
     - 62.2 / 228.6 / 742.8
   * - ``u_amp_fit`` to ``u_amp_fit``
     - 145
     - 78
     - 34.3 / 217.0 / 722.6
   * - ``u_res_fifo`` to ``u_res_out``
     - 0
     - 105
     - 547.9 / 622.4 / 1837.0
   * - ``u_rst_core`` to ``u_cfg_dec``
     - 13
     - 91
     - 115.1 / 191.7 / 480.9
   * - other unit pairs
     - 103
     - 1,103
     - 55.9 / 280.6 / 2256.9
   * - no timed path
     - 0
     - 65
     - 

Traced at SS, the buffers sit on paths with wide margins. The setup slack
through a ``load_slew`` or ``max_length`` buffer has a median of +327.5 ps and
through a ``rebuffer`` buffer +172.0 ps, and only 20 and 26 of them lie on
paths with less than 50 ps. The largest groups are the distributor's channel
registers and its paths into the lanes, the readout with the lane data coming
into it, and the decoder with its coefficient paths into the lanes. The fits
and the sequencer hold most of the ``rebuffer`` buffers.

.. list-table:: The top before setup repair, on fresh global routes (ps)
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold FF
     - Setup ends under 0
     - Lines of the slew, load and fanout violator report
     - Nets over 60 ps at the driver
     - Of them split by the ECO's buffers
   * - frozen cells, kit's wire values
     - +33.6
     - +3.2
     - 0
     - 0
     - 7,226
     - 4,658 of 5,751
   * - frozen cells, update's wire values
     - +30.2
     - -14.9
     - 0
     - 0
     - 7,754
     - 4,880 of 5,751
   * - replaced cells, kit's wire values
     - -139.6
     - -22.8
     - 29
     - 0
     - 6,814
     - 5,108 of 6,077
   * - replaced cells, update's wire values (the ECO)
     - -154.4
     - -18.0
     - 34
     - 0
     - 7,359
     - 5,366 of 6,077

.. list-table:: Setup ends under 0 at the start of the ECO's setup repair, at SS (worst slack of each group and delays in ps)
   :header-rows: 1

   * - Start unit to end unit
     - Ends
     - Frozen cells, kit's wire values
     - Frozen cells, update's wire values
     - Replaced cells, kit's wire values
     - The ECO's start
     - Rebuilt cells on the path
     - Their delay
   * - ``u_amp_fit`` to ``u_amp_fit``
     - 9
     - +92.5
     - +84.9
     - -139.6
     - -154.4
     - 5 / 8 / 8
     - 275.0 / 481.6 / 657.3
   * - ``u_readout`` to ``u_readout``
     - 8
     - +93.7
     - +87.1
     - -66.7
     - -75.8
     - 7 / 7 / 7
     - 392.3 / 405.8 / 419.3
   * - ``u_seq`` to ``u_seq``
     - 10
     - +135.7
     - +128.4
     - -47.2
     - -58.2
     - 6 / 8 / 13
     - 437.9 / 476.0 / 713.4
   * - ``u_span_fit`` to ``u_span_fit``
     - 6
     - +75.2
     - +66.7
     - -29.2
     - -38.1
     - 4 / 5 / 7
     - 224.5 / 395.8 / 478.0
   * - ``u_readout`` to ``u_span_fit``
     - 1
     - +108.3
     - +97.0
     - +5.0
     - -4.3
     - 4 / 4 / 4
     - 226.6 / 226.6 / 226.6

The replay separates two causes. The setup miss came from the replaced cells.
With the frozen cells the ECO's fresh global routes meet setup at SS with
either layer values, and with the replaced cells the worst end misses by
139.6 ps on the kit's values and by 154.4 ps on the update's. The 34 failing
ends lie in the amplifier fit, the readout's log conversion, the sequencer's
sums of squares and divider remainder, and the span fit, with four to
thirteen rebuilt full-adder and majority cells on each path that take 225 to
713 ps at SS. The raised capacitance adds 7 to 15 ps to each group's worst
end. Sizing and swaps alone stopped at -5.0 ps in the trials of the kit
update ECO record (Top repair trials), so the repair buffered.

.. list-table:: Nets at the start of the ECO's setup repair by driver slew at SS
   :header-rows: 1

   * - Driver slew (ps)
     - Nets
     - Split by ``load_slew`` or ``max_length``
     - Share
     - Median load of those (fF)
     - Median load of nets left whole (fF)
   * - 0 to 60
     - 36,189
     - 648
     - 2%
     - 13.9
     - 0.8
   * - 60 to 70
     - 2,610
     - 1,198
     - 46%
     - 4.1
     - 1.3
   * - 70 to 80
     - 1,804
     - 1,244
     - 69%
     - 9.5
     - 1.5
   * - 80 to 100
     - 2,187
     - 1,648
     - 75%
     - 11.8
     - 1.7
   * - 100 and over
     - 761
     - 624
     - 82%
     - 13.2
     - 4.7

Which nets the buffering split follows the driver's slew, not the failing
paths. Of the nets at the start of the repair, the ``load_slew`` and
``max_length`` buffers split 46% of those whose driver slew at SS lies between
60 and 70 ps, 69 to 82% of those above, and 2% of those under 60 ps. Only 112
of the 754 timed ``rebuffer`` nets and 5 of the 5,311 ``load_slew`` nets lay
on a failing path, and no net broke a slew, load or fanout limit before the
repair (the violator report was empty in all four replays). The split nets
carry a median load of 4 to 14 fF, against 1 to 2 fF on slow nets left whole,
so they are long nets rather than weak drivers. They were in the frozen layout
already. On the same global routes with the frozen cells and the kit's values,
7,226 nets have driver slews over 60 ps, and 4,658 of the nets that the ECO
split are among them. The update's capacitance raises these counts to 7,754
and 4,880, by 7% and 5%. With the replaced cells as well they are 7,359 and
5,366, the second higher because the rebuilt cells bring nets of their own.
The frozen routing stage's setup repair met its two failing ends by sizing,
and its log shows its buffering and closing passes taken back, so these nets
were never split there.

So the rebuilt full adders started the ECO's setup buffering, and its size,
most of it off the failing paths, comes from slow, long nets that the frozen
layout already had. The raised capacitance added about 5% to them.

On the same replays, hold at FF is +3.2 ps with the frozen cells and the kit's
values, -14.9 ps with the update's values and -22.8 ps with the replaced cells
on the kit's values. Both the replaced cells, among them the plain buffers in
place of the delay cells, and the raised capacitance therefore call for the
ECO's 4,368 hold buffers. These were not sorted into classes here.

Checks on bad inputs
--------------------

Each script was seen to stop on a bad input. ``hold_buffers.tcl`` on the
floorplan database stopped with ``no hold buffer in
build/lpm_top/floorplan/lpm_top.odb``. ``hold_buffers.py`` stopped on a copy of
the path file in which one path had its buffers taken out (``the path to
u_cfg_dec.g_lane[2].g_tap[1].tap_value[4]$_DFF_P_/D passes no hold buffer``),
on one cut at a line end (``the session func_FF_nominal found other endpoints
than func_FF``) and on one cut within a line (a JSON error).
``eco_buffers.tcl`` given the ECO's own netlist as the frozen one stopped with
``the ECO added no buffer outside hold repair``. ``eco_buffers.py`` given the
ECO's slacks after repair in place of its start stopped with ``the replay
gives ..., the ECO gave ...``. With a 50 ps slew limit added to a copy of the
constraints, the replay's violator report held 51,450 lines, so the empty
reports above are a finding.

Not measured
------------

The slack without buffers is the slack less the buffers' cell delays on the
path. It leaves out the loads and wires that removing them would change, and
no layout without them was timed. The lane paths' clock arrivals add the lane
views' insertion delay, midway between their earliest and latest tree paths,
to the arrival at the lane pin, and the lanes' own registers were not timed.
Hold at SS was not tabulated, since FF is where hold repair binds, and the
ECO's 4,368 hold buffers were not classified. The global-route comparison
routes the final database again, not the routing stage's database before its
repair. The slew of about 60 ps at which the ECO's buffering splits nets is
read from the shares above, and the repair prints no such figure. The driver
slew is the worse of SS and FF, which is SS. Leakage is the state-independent
value of each cell's Liberty table at TT, not a power analysis, and area is
the cells' LEF size.
