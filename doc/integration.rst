Barrhead-LPM integration notes
==============================

Barrhead-LPM is delivered as one hardened block, ``lpm_top``, which contains
eight copies of the hardened lane partition ``lpm_lane``. The chip sees only
``lpm_top``. The ports, packets and reset behaviour are specified in the
Barrhead-LPM interface document, and the floorplan and budgets in the
Barrhead-LPM design plan.

Placement in the chip
---------------------

The snapshot tap pins are on the west edge in lane order from south to north,
so the block is placed with its west edge facing the equalizer. The
management, reset and scan pins are on the south edge. The north-east corner
of the block is a keep-out for the chip's thermal sensor and process monitor:
the block puts no cells, signal routes or power straps there, and the chip
may place its own sensor there with its own routes reaching it from the north
and east.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on an M8 and M9 mesh. The chip's
bumps feed the mesh at points on a 50 um grid for each rail, offset by half a
pitch between the rails. The static drop inside the block is held to 2.4% at
the top level and 0.6% inside each lane, for 3% in all, with the bump feed
modelled as points along the M9 straps under each 16 um pad.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk_core``
     - 941 ps in function, 10 ns in scan shift
   * - ``clk_mgmt``
     - 2.5 ns in function, 10 ns in scan shift, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_mgmt_n``
     - asserted asynchronously, low for at least 4 cycles of their own clock
       with both clocks running

Either reset may be applied alone while the other domain keeps running.
After the resets, the block accepts configuration packets at once and admits
snapshots with the default configuration until a COMMIT changes it.

After a core reset the configuration sets are at their defaults. A host
finishes any packet that the reset cut, whose rest is dropped up to its
``cfg_last``, and then sends its whole configuration again with a COMMIT. A
new header sent in place of the cut packet's rest is dropped with it.

Bring-up sequence
-----------------

1. Release both resets.
2. Send the COEF, SCALE, ACQ and SPANS packets, then COMMIT.
3. Offer snapshots once the COMMIT has landed. ``tap_ready`` is open with the
   default set from the end of the resets, and an accumulation whose first beat
   is taken before the COMMIT lands runs with the defaults.
4. Read one result packet after each accumulation. A result packet whose
   trailer is 32'hE0AB_0000 was cut by a core reset and is discarded.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tap_*``
     - ``clk_core``
     - 380 ps
     - 420 ps
   * - ``cfg_*``, ``res_*``
     - ``clk_mgmt``
     - 1.1 ns
     - 1.2 ns

Port budgets count from the mean clock arrival at the block's port registers.
Every port is driven in the budgets by a ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF.

Scan
----

``test_mode`` is 1 through the whole scan test and 0 in function.
``scan_en`` selects shift. Both clocks carry the 10 ns scan clock in shift.
``scan_in[15:0]`` and ``scan_out[15:0]`` are the lanes' chains (lane ``l``
owns bits ``2l`` and ``2l+1``), bits 16 to 19 the top's core chains and bit
20 its management chain. Chains never mix the two clocks. ``test_mode`` holds
the internal resets inactive and blocks every SRAM during the test.

Hand-off views
--------------

``make handoff`` writes one folder of views for each database:
``build/handoff/frozen`` for the frozen database, ``build/handoff/kit_eco``
for the database after the kit update's ECO, ``build/handoff/eco1`` for
the database after the reset bridges' functional ECO, and
``build/handoff/r2`` for the re-implemented top, implemented again from
synthesis on the updated kit with the result egress's and the flush
handshake's mends brought in by functional ECOs, which is the one to
integrate. Only ``eco1`` and ``r2`` keep the interface's rule for overlapping
resets, and only ``r2`` carries the result egress's reset patch, without which
a result packet kept through a management reset can lose its header, and the
flush handshake's phases, without which a pin that falls again while the far
acknowledge of its side's last request is still high can end that domain's
reset while the far side still answers it. Both change only the top
of the kit update's database and keep its lanes, so the lane's files of
``eco1`` and ``r2`` are those of ``kit_eco``.
All four folders hold the same files, each taken from its own database as the
table shows. The folder is written anew on every run, and a run that fails
leaves no folder behind.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Frozen database, from
     - Kit update's ECO, from
     - Reset bridges' ECO, from
     - The re-implemented top, from
   * - ``lpm_top.gds``
     - merged GDS of the block, the lanes' GDS included
     - ``make gds-top``
     - ``make kit-gds-top``
     - ``make eco1-gds``
     - ``make r2-gds``
   * - ``lpm_top.odb``, ``lpm_top.def``
     - final database of the top and its DEF
     - ``make gds-top``
     - ``make kit-gds-top``
     - ``make eco1-gds``
     - ``make r2-gds``
   * - ``lpm_top.v``
     - netlist of the top, with the lanes as instances of ``lpm_lane``
     - ``make gds-top``
     - ``make kit-gds-top``
     - ``make eco1-gds``
     - ``make r2-gds``
   * - ``lpm_top.lef``
     - abstract of the block
     - ``make views-top``
     - ``make kit-views-top``
     - ``make eco1-views-top``
     - ``make r2-views-top``
   * - ``lpm_top_SS.lib``, ``_TT``, ``_FF``
     - Liberty timing views of the block at each corner
     - ``make views-top``
     - ``make kit-views-top``
     - ``make eco1-views-top``
     - ``make r2-views-top``
   * - ``lpm_top.spef``
     - wires of the top, extracted from its final layout
     - ``make views-top``, the kit's rules
     - ``make kit-views-top``, the update's rules
     - ``make eco1-views-top``, the update's rules
     - ``make r2-views-top``, the update's rules
   * - ``lpm_lane.gds``
     - GDS of the lane
     - ``make gds-lane``
     - ``make kit-gds-lane``
     - ``make kit-gds-lane``
     - ``make kit-gds-lane``
   * - ``lpm_lane.odb``, ``lpm_lane.def``
     - final database of the lane and its DEF
     - ``make gds-lane``
     - ``make kit-gds-lane``
     - ``make kit-gds-lane``
     - ``make kit-gds-lane``
   * - ``lpm_lane.v``
     - netlist of the lane
     - ``make gds-lane``
     - ``make kit-gds-lane``
     - ``make kit-gds-lane``
     - ``make kit-gds-lane``
   * - ``lpm_lane.lef``, ``lpm_lane_SS.lib``, ``_TT``, ``_FF``
     - abstract and Liberty views of the lane, which the top's timing reads
     - ``make views-lane-routed``
     - ``make kit-views-lane``
     - ``make kit-views-lane``
     - ``make kit-views-lane``
   * - ``lpm_lane.spef``
     - wires of the lane, for flat timing of the top with the lane's netlist
     - ``make handoff``, the kit's rules on the final lane
     - ``make kit-eco-lane``, the update's rules
     - ``make kit-eco-lane``, the update's rules
     - ``make kit-eco-lane``, the update's rules
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - constraints of both modes, written by the timer (see below)
     - ``make handoff``
     - ``make handoff``
     - ``make handoff``
     - ``make handoff``
   * - ``signoff/CONFIGURATION/report.json``
     - the sign-off command's report of the database, as written
     - ``lpm_lane``, ``lpm_top``
     - ``lpm_lane_kit``, ``lpm_top_kit``
     - ``lpm_lane_kit``, ``lpm_top_eco1``
     - ``lpm_lane_kit``, ``lpm_top_r2``
   * - ``signoff/CONFIGURATION/summary.txt``
     - verdict, main figures, slack by mode and corner, the status of every
       check, the worst paths and every item that did not pass
     - ``make handoff``, from the report
     - ``make handoff``, from the report
     - ``make handoff``, from the report
     - ``make handoff``, from the report
   * - ``checks/CHECK.log``
     - output of each of the project's own checks, ending in its exit status
     - ``check-lane-floorplan``, ``check-scan-lane``, ``check-scan-top``,
       ``check-reset``, ``check-sram``, ``check-flat``, ``check-targets``
     - ``check-reset`` and ``check-sram`` (on the RTL, which the ECO keeps),
       ``check-kit-eco``, ``check-kit-scan-lane``, ``check-kit-scan-top``,
       ``check-kit-flat``, ``check-kit-targets``
     - ``check-eco1-cells``, ``check-eco1-scan-top``, ``check-eco1-flat``,
       ``check-eco1-targets``, ``check-eco1-reset`` and ``check-eco1-sram``
       (on the patched RTL), ``check-reset-overlap``
     - ``check-r2-layout``, ``check-r2-cells``, ``check-r2-scan-top``,
       ``check-r2-flat``, ``check-r2-clock-slew``, ``check-r2-targets``,
       ``check-r2-reset``, ``check-r2-sram`` and ``check-r2-overlap`` (the
       last three on the patched RTL)
   * - ``verdicts.txt``
     - one line for each sign-off configuration and each own check
     - ``make handoff``
     - ``make handoff``
     - ``make handoff``
     - ``make handoff``
   * - ``commit.txt``
     - the commit the folder was built from and the state of the tree
     - ``make handoff``
     - ``make handoff``
     - ``make handoff``
     - ``make handoff``
   * - ``sources.txt``, ``SHA256SUMS``
     - the build file behind each copied file, and a checksum of every file
     - ``make handoff``
     - ``make handoff``
     - ``make handoff``
     - ``make handoff``

The ``.odb`` files are the router's own databases, for a later ECO with the
same router. OpenROAD cannot read them (it stops on the newer schema
revision), so open tools read the DEF of each level with the kit's
technology, cell and SRAM LEF and, for the top, the lane's LEF. The netlists
and DEF were written from the same database as the ``.odb``.

Each Liberty view of the top was written in a session with only its own
corner loaded, so the fast view carries fast clock-to-output delays, and from
the constraints without their driving cells. The top's views time the lanes
through the lanes' own Liberty views.

``commit.txt`` gives the output of ``git rev-parse HEAD`` at build time and
says whether the working tree was clean. Where it was not, the paths that
differed from the commit are listed, so that a folder built from a tree with
local changes can be told from one built from a commit alone. The folders of
each release are those that its release run built in a fresh clone of the
release commit, as the run records give under each release (release-3 for
release 1.2).

``make handoff`` fails when a file, a sign-off report or an own check's log is
missing or empty, when a log does not end in the check's exit status, when a
written SDC still sources a file or has a port delay without a reference pin,
and when a report was run on another build of a file that the folder carries
(the report records a checksum of each input). It records the verdicts and
does not require them to pass, so a folder can be built from a database that
is not signed off, and ``verdicts.txt`` then says so. The reports are read
from ``HANDOFF_SIGNOFF`` (``build/signoff`` by default) and the logs from
``HANDOFF_CHECK_LOGS`` (``build/signoff/logs``), which ``make own-check-logs``
writes, running every own check of the four databases and
``check-reset-overlap``.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/lpm_top`` count the port budgets from the
mean clock arrival at the block's registers. They do this through a procedure
that the sign-off command installs, which chip integration does not have. The
delivered SDC is therefore written by the timer: an OpenROAD session reads the
final DEF with the folder's SPEF and the Liberty of all three corners, sets
``clock_tree_built``, reads the mode's constraints and writes them back with
``write_sdc``. The file contains no ``source`` and no procedure, only the
timer's own commands: both clocks, propagated, with their uncertainty, the
derates, the case analysis, the maximum delays and false paths, the driving
cells and loads, and every input and output delay with a ``-reference_pin``.
The timer's own form was preferred to budgets typed as numbers for each
corner. With a reference pin the budgets count from a register's real arrival,
in whatever clock the chip brings to the block's pin, and one file serves each
mode at every corner. Numbers would fix the block's own clock latency as it
was measured at one corner and would need a file for each mode and corner.

The reader must know the following.

* The reference pin is the clock pin of a register of this netlist (for
  example ``u_cfg_fifo.storage[12][29]$_DFFE_PP_/CLK``), the register whose
  clock arrival is nearest the mean at every corner at once. The budgets
  count from that pin's arrival at whichever corner is timed. It changes with
  every new clock tree, so each folder's SDC holds only with that folder's
  netlist.
* The sign-off command picks the reference pin at each corner apart, so a
  port path in this SDC can differ from the sign-off's by the distance of the
  two pins from the mean, a few picoseconds.
* The clocks are propagated. The block must be timed with its netlist and
  SPEF, and the lanes by their Liberty views.
* The periods are written in the timer's single precision, so 941 ps reads
  ``940.999939``.
* Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, as
  for the budgets above. At the chip level these give way to the real
  drivers and loads.

Checking a folder
~~~~~~~~~~~~~~~~~

``make check-handoff`` first checks every file of each folder against its
``SHA256SUMS`` and then times each folder as chip integration would. A plain
OpenROAD session reads only the folder's top netlist, lane LEF and Liberty,
top SPEF and SDC, with the kit's standard-cell Liberty and LEF from the
platform, one session for each mode and corner
(``flow/lpm_top/handoff_timing.tcl``). It fails when a net of the netlist that
reaches another pin gets no wires from the SPEF. Its worst setup and hold at
registers and lane pins must be within 2% of the core period (18.8 ps) of the
sign-off's figures for the same mode and corner, as the folder's own copy of
the top's report gives them. A figure that is missing or can't be read fails
the check. In run handoff-1 all 28 figures of the two folders were within
11.1 ps of the sign-off's, the SPEF being the larger part of the difference.

Because the update's rules move the wire capacitance by only 6% to 12%, the
timing alone could not tell which rules a SPEF was extracted with. The check
therefore also divides the total capacitance of each SPEF of a folder by the
sign-off command's own extraction of the same database
(``wire_capacitance_SS_pf``). The router's extraction gives a near constant
factor more than the sign-off's, so the factor of each of the other three
folders must be within 2% of the frozen folder's at each level.
