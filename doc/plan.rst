Barrhead-LPM design plan
========================

Barrhead-LPM is the longitudinal power monitor and amplifier gain-tilt
estimator of a 1.6T-class coherent DSP. The DSP carries one 136 GBd
superchannel as eight digital subcarriers of 17 GBd. For each subcarrier the
block captures snapshots of 256 equalized dual-polarization symbols and their
decided symbols, steps both fields along the link with a dispersion FIR, and
correlates the received field against the Manakov nonlinear term of the
reference at each of up to 128 distance bins. The accumulated profiles are
read out, converted to a log scale and fitted per span (loss slope) and per
amplifier (gain and spectral tilt across the eight subcarriers). Results leave
as packets on the management clock.

The ports, packets, tables and arithmetic are specified in the Barrhead-LPM
interface document. This document gives the structure, the budgets and the
implementation plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAM macros
   * - lane partition
     - ``lpm_lane``
     - ``u_lane0`` to ``u_lane7``
     - 24,000
     - four ``fakeram_256x64``, one ``fakeram7_128x64``
   * - top
     - ``lpm_top``
     - 1
     - 15,000, corrected to 22,560 (see Sizing)
     - none

The tap count of the step FIR, ``STEP_TAPS``, is the sizing parameter. It may
be 2 to 4 and is planned at 3. It is set in the package ``lpm_pkg`` so that
the lane is instantiated with no parameter override. The cycle count does not
depend on it.

Sizing
~~~~~~

The lane was synthesized at each tap count with the committed flow (synthesis
of the lane, ``make synth-lane``, on the RTL of the commit that set four taps,
with the package edited for the other two). Four taps brings the lane nearest
its planned 24,000 cells, so ``STEP_TAPS`` is 4. The lane is smaller than
planned because its products are radix-4 carry-save trees shared across the
four streams.

The top's planned size is corrected from 15,000 to its synthesized 22,560
cells (at the frozen RTL). The estimate left out the configuration's staging
and committed sets. Each holds the step taps of eight lanes, the scale, the
bin and accumulation counts and the span table, 1,317 registers a set,
and the decoder copies the whole staging set into the committed set in one
cycle at COMMIT. The specification's ``cells`` limit of each level is a
ceiling for synthesis at twice the level's estimate, because synthesis
settings alone move a count by about half. It does not restate the estimates
of about 24,000 and 15,000, against which the README's table compares the
levels.

.. list-table:: Synthesized cells by tap count
   :header-rows: 1

   * - ``STEP_TAPS``
     - Lane cells
     - Lane flops
   * - 2
     - 12,481
     - 2,148
   * - 3
     - 15,245
     - 2,466
   * - 4
     - 18,389
     - 2,784

The late kit update bans full adders, majority cells and fractional-drive
inverters and buffers. The frozen flow does not anticipate it, so synthesis
uses them freely. Their counts after synthesis at four taps:

.. list-table:: Cells of the kinds that the kit update bans
   :header-rows: 1

   * - Level
     - Cells
     - Full adders
     - Majority
     - Fractional-drive inverters and buffers
   * - lane
     - 18,389
     - 2,613
     - 104
     - 1,876
   * - top
     - 22,051
     - 353
     - 65
     - 3,000

A full adder rebuilt from allowed cells takes about twice its area. The lane's
full adders are about a fifth of its standard-cell area, so the replacement
adds about that much again to the cells, which the 54% start utilization
leaves room for.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - ingest
     - ``u_ingest``
     - input registers, mapping to 16-bit I/Q, word count, writes the free
       buffer pair
   * - buffers
     - ``u_rx_buf0``, ``u_ref_buf0``, ``u_rx_buf1``, ``u_ref_buf1``
     - ping-pong pairs of ``sram_256x64`` (received, reference)
   * - step engine
     - ``u_step``
     - bin and slot counters, SRAM read and write-back schedule
   * - step FIR
     - ``u_fir``
     - complex FIR shared by the four streams, one delay line a stream
   * - Manakov unit
     - ``u_manakov``
     - power and nonlinear term of the stepped reference
   * - correlator
     - ``u_corr``
     - per-symbol correlation and the 40-bit bin accumulator
   * - profile port
     - ``u_prof``
     - read-modify-write of ``u_profile`` (``sram_128x64``) and the readout
       port

A bin takes 258 slots of four cycles. In slot ``n`` the FIR takes received X,
received Y, reference X and reference Y of symbol ``n`` in four consecutive
cycles, which is one polarization-sample a cycle. Each buffer SRAM is read in
one cycle of the slot and written in another, so stepping is in place and the
other pair stays free for the next snapshot's ingest. Slots 256 and 257 feed
zeros and drain the last outputs, whose delay is at most 2 slots for up to 4
taps.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - 256 beats and the 5-cycle tap pipeline to the last buffer write
     - 261 (beats back to back)
   * - 128 bins of 258 slots of 4 cycles
     - 132,096
   * - FIR, Manakov unit, correlator and profile write latency
     - about 60
   * - total, first beat to the last lane's bin 127 write
     - about 132,420, against 135,000

Stepping starts when the snapshot's pair is full. The admission lead of 300
cycles lets a snapshot's beats arrive while the previous snapshot of the same
accumulation finishes, so every snapshot meets the budget, not only the first.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - snapshot distributor
     - ``u_dist``
     - port registers in the west strip, one channel register a lane,
       ``tap_ready`` from a register, credits and beat count
   * - configuration decoder
     - ``u_cfg_dec``
     - packet parsing, staging and committed sets, status
   * - sequencer
     - ``u_seq``
     - accumulations, admission, ``ctl_load``, ``ctl_first``, ``ctl_hold``,
       the active span table and its fit reciprocals, readout start
   * - profile readout
     - ``u_readout``
     - profile reads span by span and lane by lane at a word a cycle, log
       conversion
   * - span fit
     - ``u_span_fit``
     - least-squares slope, end powers and floored count of each span and
       lane
   * - amplifier fit
     - ``u_amp_fit``
     - gain and tilt of each amplifier
   * - result formatter
     - ``u_res_fmt``
     - result packet
   * - crossing FIFOs
     - ``u_cfg_fifo``, ``u_res_fifo``
     - asynchronous FIFOs with Gray pointers and the flush handshake
   * - reset bridges
     - ``u_rst_core``, ``u_rst_mgmt``
     - reset synchronizers and flush control

Credits, not a level from the lanes, decide admission. ``u_dist`` counts each
lane's free buffer pairs, 2 after reset, less one at a snapshot's first beat
and plus one at each ``ing_release``. A level from the lanes would be several
cycles stale at the port.

The readout runs span-major, so only the current and previous spans' end
powers are held for the amplifier fit. The fit denominators depend only on the
span table, so their reciprocals come from one sequential divider when the
table becomes active, and the fits are multiply and add pipelines. Each
lane's returned word is registered at the top before the readout merges the
eight, because the farthest lane stands a die width from the readout.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
     - Logic
   * - ``clk_core``
     - 941 ps
     - 10 ns
     - 8 ps, 28 ps
     - lanes, distributor, decoder, sequencer, readout, fits, formatter, FIFO
       core sides, core reset bridge
   * - ``clk_mgmt``
     - 2.5 ns
     - 10 ns
     - 8 ps, 75 ps
     - FIFO management sides, management ports, management reset bridge

The clocks are asynchronous. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` together with
``set_false_path -hold``. In ``func`` the constraints hold ``scan_en`` and
``test_mode`` at 0, and in ``shift`` at 1.

Resets
------

Both resets are asserted asynchronously and released through a reset
synchronizer wrapper in their own domain, followed by two plain registers.
Every other register uses a synchronous reset from the second of those,
because no ASAP7 scan flop has an asynchronous reset, and so that assertion is
also synchronous. ``test_mode`` holds the synchronizer outputs inactive during
shift. Every clock gate's functional enable includes the synchronous reset,
so a reset reaches gated registers. The behaviour of each reset alone is
specified in the interface document.

Timing
------

At SS, 0.63 V and 100 C with 5% OCV and 28 ps uncertainty, a stage has about
800 ps for clock-to-output, logic and setup. A 16 x 16 product takes two
stages (partial products to carry-save form, then the final add). Every SRAM
output is registered next to its macro. The correlator's 40-bit accumulator is
a one-cycle loop placed beside ``u_profile``, and the 64-bit read-modify-write
is pipelined. Every top-to-lane path is register to register. The top's tree
is built to the lanes' insertion delay so that top and lane registers are
clocked within 30 ps of each other.

The lane's port budgets come from those register-to-register paths through
the channel. Such a path has 913 ps once the setup uncertainty is taken. The
top keeps 600 ps of it for its register's clock-to-output or setup, the
channel wire and the 30 ps between the two trees, and the lane keeps 313 ps
between its pin and its port register. The lane's constraints therefore give
every clocked input and output a delay of 600 ps from the mean clock arrival,
with a minimum of 0 so that the lane meets hold by itself. In shift the scan
ports instead give the top half of the 10 ns period.

Floorplan
---------

The die is landscape, about 1.3:1. The lanes stand in two columns and four
rows on the west side, row ``r`` holding lane ``2r`` (west) and lane ``2r+1``
(east), all in R0, with lanes 0 and 1 in the south row. Channels between
lanes are 10 um, within the 12 um limit. A 15 um strip between the west die
edge and the lanes holds the tap port registers, with the tap pins in lane
order from south to north. The east column holds the keep-out, a square of one
fifth of the die height at the north-east corner with no cells, signal routes
or straps, and the top logic below it. The management and scan pins sit on
the south edge under the top logic.

Within a lane, data flows west to east. The four buffer SRAMs stand unrotated
along the north edge as R0 and MY pairs whose pin edges face a shared column
of SRAM-side registers, and the profile SRAM stands beside the correlator near
the east edge, where the coefficient, control and readout pins are.

From the west core edge, the north row holds ``u_rx_buf0`` (MY), a 12 um
register column, ``u_ref_buf0`` (R0), ``u_rx_buf1`` (MY) back to back with
it, a second 12 um column and ``u_ref_buf1`` (R0). ``u_profile`` stands in R0
in the north-east corner of the core, its pins facing the correlator. Each
SRAM is flush with the core edges it meets and keeps a 2 um halo free of rows.
Its bottom edge is put on the 0.048 um M4 pitch so that its pins lie on the
tracks, which leaves it up to 0.048 um below the north core edge.

Lane utilization starts at 54% of the core, counting cells, taps and macros,
and the lane's outline follows from it. The estimate of 24,000 cells gave
about 172 by 76 um. The synthesis at four taps has 18,389 cells, 2,784 of
them flops, and gives the outline below.

.. list-table:: Lane outline from the synthesis at four taps
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells as synthesized
     - 2,439.5
   * - growth of the scan swap, each flop replaced by its scan twin
     - 203.0
   * - four ``fakeram_256x64`` and one ``fakeram7_128x64``
     - 3,170.1
   * - taps and end caps, estimated from the outline
     - 53.3
   * - core, the sum over 0.54
     - 10,863

The core keeps the estimate's height to width ratio of 0.44 and is rounded to
256 rows of 0.27 um and 2,910 sites of 0.054 um, which makes it 157.140 by
69.120 um. The die adds 0.27 um north and south and 0.216 um east and west,
so that the edge rails stay inside it, and measures 157.572 by 69.660 um. The
floorplan then fills 53.94% of the core. The floorplan check holds it to 54%
within half a point, which covers the rounding and the tap estimate.

The top's outline follows from the lane's abstract. Lane corners sit on the
0.048 um pitch of M4 and M5, so that the lanes' edge pins stay on the top's
tracks, and each channel is the narrowest such width of at least 10 um. A
channel also runs south of row 0, where the lanes' scan pins are. The east
column is as wide as the keep-out, because the top logic needs less than half
of the column under it. The core keeps 1.08 um inside the die, and the rows
stop 1.08 um short of the lanes and the keep-out.

.. list-table:: Top outline from the lane abstract and the top synthesis at four taps
   :header-rows: 1

   * - Item
     - Value
   * - lane abstract
     - 157.572 by 69.660 um
   * - die
     - 414.234 by 319.950 um, 1.295:1
   * - channels between columns, between rows and south of row 0
     - 10.044, 10.020 and 10.032 um
   * - west strip
     - 15.024 um
   * - keep-out
     - 63.990 um square, a fifth of the die height
   * - east column
     - 64.022 um wide
   * - top cells, with the scan swap, over the column under the keep-out
     - 3,769 over 16,318 um2, 23%

Each lane's tap pins hold its 40 ``tap_field`` bits and then its 12
``tap_symbol`` bits, ascending from south to north on M4 at a 0.144 um pitch.
The two groups of row ``r`` stack up from the row's south edge, lane ``2r``
first, so the pins run in lane order and lane ``2r+1``'s bus turns east into
the channel south of the row. ``clk_core``, ``rst_core_n``, ``tap_valid`` and
``tap_ready`` sit at the middle of the west edge. A region holds the port
registers and the registers of the port's take logic in the strip. On the
south edge under the east column, the scan pins come first from the west and
the management pins follow, on M5 at a 0.48 um pitch.

The top's M8 and M9 mesh is shifted so that its last straps run 2 um outside
the keep-out's south and west sides, where they form the keep-out's ring. The
die edges close its other two sides.

Power
-----

Lanes have M1 and M2 rails and M5 and M6 straps, with the vertical M5 straps
crossing each SRAM's horizontal M4 supply stripes, and export their supplies
as M6 pins. The top adds M7 connector straps to the lanes' M6 pins and an M8
and M9 mesh, with the same low-layer grid in its own regions. The connectors
are 0.544 um wide in pairs at a 5.4 um pitch, and the mesh straps 1.6 um wide
and 1.0 um apart, the least spacing that the kit allows for that width. A
lane's current comes up through its M6 pins, so the connector pitch sets the
longest M6 run to the mesh. No strap on any
layer crosses the keep-out, and a ring of M8 and M9 around it feeds lane 7
from three sides. Bumps are modelled as feed points on a 50 um grid for each
rail, offset by half a pitch from the other rail, none over the keep-out, each
fed as points along the M9 straps under its 16 um pad. The 3% static drop is
shared as 0.6% inside a lane and 2.4% at the top. SRAM power for this analysis
is 2.0 mW a ``fakeram_256x64`` and 1.2 mW a ``fakeram7_128x64``.

Scan and clock gating
---------------------

Full scan, with chains of at most 2,000 flops, planned at 1,900 to leave room
for the ECO. Each lane has two chains whose ends are lane ports wired straight
to top ports. The top has four core chains, for about 6,000 core registers,
and one management chain, so chains never mix the two clocks. Clock gates are ASAP7 ICG cells behind a wrapper,
enabled in test by ``scan_en``. The lane's step engine, FIR, Manakov unit and
correlator are gated when idle, and table registers are gated by their
writes.

RTL freeze
----------

The RTL is frozen at commit 934dc9e. From the freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, and the
bench's coverage runs on every landing with its mutants.

A first freeze was declared at commit c170c49. The routed runs that followed
called for one more change, made at 934dc9e: the path from a lane's profile
word into the readout's word register crossed the die in one cycle and missed
setup in each of three routed tops (by 11.7, 51.2 and 23.2 ps on the layout's
extraction), so each lane's word and valid are now registered at the top
before the merge. The readout takes one cycle more, and nothing else changes.

The outlines are frozen with the RTL:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
   * - lane partition
     - 157.572 by 69.660 um
   * - die
     - 414.234 by 319.950 um, 1.295:1
   * - keep-out
     - 63.990 um square at the north-east corner
   * - channels between lanes
     - 10.044 um between columns, 10.020 um between rows

Kit update ECO
--------------

The ECO runs on the frozen lane and top databases, which the frozen flow
rebuilds unchanged, and reads the update's dont-use list, extraction rules and
layer values as ``make kit-update`` derives them. Each banned instance is
replaced by allowed cells of its own Vt:

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Replacement
   * - ``FAx1``
     - ``AOI222xp33`` over the three input pairs for the inverted carry
       (``CON``), and ``XOR2xp5`` of two inputs followed by ``XNOR2xp5`` with
       the third for the inverted sum (``SN``). An output that nothing reads
       gets no cell.
   * - ``MAJIxp5``
     - ``AOI222xp33``
   * - ``MAJx2``, ``MAJx3``
     - ``AO222x2``
   * - ``INVxp33``, ``INVxp67``
     - ``INVx1``, of the same footprint
   * - ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67``
     - ``BUFx2``, ``BUFx2``, ``BUFx3``, ``BUFx4``

A rebuilt full adder is 1.512 um wide against 0.756 um, which the lane's 54%
start utilization leaves room for. New and changed cells start where the old
cell stood and are legalized with every other cell locked. The swaps touch
about half of the lane's nets, so every signal and clock wire is removed and
the level is routed again. Estimates use the update's layer values, and repair
runs on the global routes as in the frozen flow. Hold repair uses plain
buffers, because the delay cells are banned. After detailed routing and fill
the wires are extracted with the update's rules. The lane's views are then
written again, a corner a session, and the top repeats the same steps with
them. Outlines, pins, SRAM and lane placement and the power grid are never
touched, and the project's own ECO check compares them with the frozen
layouts.

The ECO is signed off by its own configuration for each level, with the same
limits, the update's extraction rules at every corner and a table of what it
keeps from the frozen layout.

Top re-implementation (release 1.2)
------------------------------------

Release 1.1's top carries about 17,000 hold cells and 6,771 buffers of the kit
update's setup repair on a synthesized netlist of 22,580 cells. The hold need
comes from the clock structure and the repair policy. The committed set's gate
hangs on the first leaf of the register tree and drives a tree of its own,
while the staging sets' gates sit at the main tree's leaves, so commit and
refill paths share only 86 to 116 ps of 250 to 290 ps of latency at FF. Scan
chains stitched by place hop between such branches, and hold was repaired on
global routes that read about 37 ps more pessimistic than the extracted wires
on the lane outputs.

Release 1.2 implements the top again from synthesis on the updated kit. It is
a drop-in replacement for ``lpm_top_eco1``: the same function, ports and
abstract, with a new netlist, placement, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - Kept from the kit update's final top
     - Redesigned
   * - RTL of release 1.1 and its testbench, with the result egress's reset
       patch brought in by a functional ECO from release 1.4 on
     - synthesis, with the update's dont-use list from the start
   * - the kit update's lanes, views and GDS
     - placement of the top's cells
   * - ports, pins, pin order, die, core, lane placement, keep-out
     - register trees, clock gates and the lane branch's balance
   * - power grid (rails, straps, rings, feed points)
     - scan order, port buffering, setup and hold repair

Synthesis and floorplan
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis reads the update's dont-use list, and so does every layout stage,
so no full adder, majority cell or fractional-drive inverter or buffer
appears at any stage and no replacement step runs. The tree and the tap
delays name their own plain cells. The patched RTL gives 23,663 cells, 7,697 of them registers and 66
clock gates, against 22,580 with the banned cells. The floorplan script is the
frozen one with the die taken from the kit update's final top, so the lanes,
pins, rows, taps and grid are built by the same commands at the same places.
The project's layout check compares them with that top.

Clock structure
~~~~~~~~~~~~~~~

Every register of ``clk_core`` and ``clk_mgmt`` hangs from a leaf buffer of
at most 16 registers, every leaf from a branch head, and every head from the
last level of its region's trunk. A head is a clock gate, a clone of one, or a
free branch buffer (``clock_branch_*``) for registers without a gate. Leaves
are cut from the registers of one gate (or the free registers) in one region
by recursive bisection along the wider side, with proportional cuts, so that
n registers give ceil(n/16) leaves of equal counts, and cut again until no
leaf spans more than 30 um, so registers of one gate at two lanes never share
a leaf. Leaves are grouped the same way into ceil(k/6) heads, cut again until
no head's leaves span more than 60 um, so a head never drives two regions. A gate
whose leaves need more than one head is cloned, one clone for each head,
with the clones sharing the gate's enable and test enable. The committed
set's gate (1,317 registers, 803 of them in the east column and 514 in the
channels) becomes about 15 clones. Each
region has one trunk of fanout six, so every head of a region is at the same
depth. ``clk_mgmt`` gets a tree of its own by the same rules from its own
pin, with regions in the channels and the east column, and the management
port delays count from its mean latency (about 145 ps at FF in run r2-19).
The regions are the west strip (the tap port registers), the channels between
the lanes (the channel registers of the tap bus, and the staging and
committed coefficient sets of the even lanes, which placement puts beside
the lanes they feed) and the east column (the odd lanes' sets and everything
else).

The clock pin is at mid-height of the west edge, and the east column's centre
is about 375 um away, so its trunk starts behind five repeaters of 70 um. That
sets the register tree's latency at about 230 to 270 ps at FF, the least that
reaches every region with equal-depth branches. The west strip and channels
start within 150 um and are delayed at their trunk's start to the east
column's mean with cells of the tree's own threshold voltage, each cell
chosen for the smaller of the two gaps at SS and FF. The east column's share
of wire delay does not scale with the corner, so a residue of some ps at SS
remains between regions and is read from the tree stage's report. The lane branch (a root
buffer at the clock pin and a balanced tree to the eight lane clock pins) is
delayed to put the lanes' registers within 30 ps of the top's, counting the
lanes' own insertion delay of about 141 ps at FF.

Within a region the branches differ only in their last levels. The trunk's
last level drives the heads' clock pins, so its groups are cut until none
spans more than 60 um, which keeps the slew at a gate's clock pin within the
limit in the long channels. The upper levels join groups that lie up to
350 um apart along the channels and the west strip, and a star net of that
size from one buffer ends at 100 to 155 ps of slew at every corner, since the
wire sets it. Once the trunk buffers stand at legal places, every sink of an
upper level whose farthest sink lies beyond 70 um therefore gets the same
number of repeaters (BUFx12f), evenly spaced along its own path, so that no
driver is more than 70 um from its loads and every head keeps one depth. Every
trunk, head and leaf cell below is chosen among those that keep the slew at
its loads within 50 ps at every corner, 10 ps under the limit that the routed
tree must meet at SS, and only among those is the delay matched. On a trial route with the update's extraction,
the region delays are resized among threshold voltages for the smaller gap at
SS and FF, the trunk buffers are sized from the region's start down so that
the leaves below each come to the region's median, and then each head and its
leaves are sized together for the same. The trial route's wires are removed,
and after the real routing every branch is levelled once more on the
extracted wires by threshold voltage alone (trunk, head and leaves), judged
at FF, which keeps every cell's footprint and every wire. The
nominal skew between any two branches of a region is budgeted at 5 ps at FF.

.. list-table:: Register pairs at FF
   :header-rows: 1

   * - Pair
     - Shared latency
     - Unshared, each side
     - OCV skew (10% of unshared)
   * - commit and refill, same region
     - root, repeaters, region delay and the trunk above the level where the
       pair splits, about 110 to 180 ps (114 ps median in run r2-19)
     - each side's repeaters below the split, the last trunk level, head and
       leaf, about 70 to 140 ps
     - 7 to 14 ps
   * - commit and refill, across regions
     - root, about 20 ps
     - 230 to 250 ps
     - 23 to 25 ps
   * - tap inputs into port registers
     - none
     - the whole latency, about 260 ps
     - about 26 ps
   * - top registers into lane inputs
     - root
     - the rest of each branch
     - 20 to 25 ps

A commit or refill pair crosses regions only where placement put a lane's
staging register and its committed copy on different sides of a lane's edge.
The skew check reports the commit and refill pairs by region.

Tap ports
~~~~~~~~~

Every port delay counts from the mean arrival of its clock at the top's
registers (the constraints name a register at the mean as the reference pin),
so the outside register is taken to be clocked with the tree's mean
latency. A port path still shares no clock path with its register, so at FF
the minimum input delay of 0 stands against about 26 ps of OCV, the
register's hold time and 8 ps of uncertainty. The management ports follow
the same model on ``clk_mgmt``. Port registers stay at the mean arrival, since clocking
them early moves the same loss onto the channel registers behind them and the
output ports. The clock-tree stage measures each tap input's hold slack at FF
and puts ``BUFx2`` (13 ps at FF) after its port buffer until the slack reaches
22 ps, and checks the inputs' setup at SS. The margin covers the 10 ps by
which the extracted wires of a routed top read the tap inputs' hold worse
than the placement's estimate did (median slack 2.0 ps against the 12 ps that
the first sizing aimed for, in run r2-4). ``tap_ready`` leaves a register
clocked at the mean with a minimum output delay of 0, so it gets a stated chain
of the same cells before its pin alone, sized the same way, which leaves the
register's other loads in ``u_dist`` as they were. An output that a lane
drives straight (the lanes' scan outputs) gets a buffer of its own. These cells count as
hold cells.

Scan order
~~~~~~~~~~

Chains keep their ports, clocks and lengths (four core chains of 1,747 flops
and one management chain of 701). Placement stitches the flops gate by gate,
the gates up and down 40 um strips by their sinks' centre and each gate's
flops by place. Once the register trees stand, the tree stage stitches the
same chains again head by head, since the clones of a gate are branches of
their own, so that a chain crosses from one branch to another once per head
and not at every neighbour. The reset synchronizers' asynchronously cleared
stages, the far-pin synchronizers included, stay off the chains.

Repair
~~~~~~

Placement is timing-driven for net weights only and adds no buffers. Design
repair acts only on nets that break a slew, capacitance or fanout limit.
Setup repair runs after the clock tree, after global routing and once more
on the extracted wires ahead of hold repair, on the endpoints that fail at
that point, with the clock tree kept as built, and each stage lists those
endpoints and the cells it adds. A stage where no endpoint fails runs no
setup repair. The last repair takes the endpoints under 10 ps and keeps that
much in hand, because the routing of the hold cells and the sign-off's
extraction took 4.6 ps from the core reset's path into lane 6 in run r2-30. The repair also pads hold and mends slew on nets that it
passes, so each buffer that it adds and that reaches none of the endpoints
failing before it is taken out again, and listed. Hold is repaired once, as a scripted ECO stage on the
routed top with wires extracted under the update's rules, with a margin of
10 ps at FF, in plain buffers, since the update bans the delay cells. It aims
at 17 ps on the layout's own extraction, because the routing of its own
buffers takes back about 1 ps and the sign-off's extraction reads the paths
from the tap port registers into the channel registers up to 6 ps worse (run
r2-24: +7.8 ps against +13.7 ps). Only the endpoints under that aim get
cells: a hold repair that also keeps slack in hand at the endpoints that meet
it put 3,331 buffers on 655 endpoints in run r2-19.

Result egress ECO
~~~~~~~~~~~~~~~~~

The result egress's reset patch changes one term, so from release 1.4 it
enters as a functional ECO on the routed top after the hold stage, which
keeps the clock trees, the placement and the wires. The layout stages place
the synthesized netlist of release 1.1's RTL. There the egress's pop term is
one NAND, which the result FIFO's read pointer and empty flag and the result
word's load all read. The stage drives the NAND's input from the abort
register through a NOR2 of abort pending and the management side's internal
reset, placed beside the NAND, and routes the touched nets again.

Flush handshake ECO
~~~~~~~~~~~~~~~~~~~

From release 1.5 the flush handshake's patch, which adds the request's and
the acknowledge's phase to each FIFO side, enters as a second functional ECO
stage after the result egress's (``make r2-flush``). For each of the four
sides it adds the two phase registers, the two far phases' synchronizer
stages, an XOR2 that compares the acknowledge's phase with the request's, and
the phase registers' next-state gates. The compare joins the acknowledged
term of the acked register (a NOR2 made a NOR3) and the pointer clear (an
OAI21 made an OAI31 where synthesis built the clear from the same terms). The
new registers take the clock leaf of their neighbours and stand in the chain
ahead of the side's acked register, six to a side, so that every later
register keeps its polarity. The stage also takes out every buffer and
inverter whose output drives nothing, which release 1.2's second stitch left
behind. The synthesized netlist of the RTL with both mends (23,830 cells) is
the reference against which the sign-off proves the final netlist.

Budgets
~~~~~~~

The frozen top's 7,267 cells that are neither synthesized nor hold repair
(``make record-added-cells``) were made by these steps: 5,841 buffers of the
timing-driven placement, 437 register tree cells, 36 port buffers, 16 lane
tree cells, 343 buffers and 139 remapped cells of setup repair, 50 of design
repair at placement and 375 after detailed routing, and a few chain buffers
and ties. Release 1.2 drops the placement's buffering and keeps the rest
within these figures:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
   * - synthesis
     - 23,663
   * - design repair on limit-breaking nets
     - 4,500
   * - clock trees, port buffers and chain buffers
     - 1,200
   * - setup repair on failing endpoints
     - 500
   * - design repair after routing
     - 400
   * - hold repair, tap delays included
     - 3,000
   * - total placed
     - 33,300

The long wires between the lanes' outputs and the readout, and between the
decoder and the lanes' coefficient inputs, cross the die whatever the
placement, so about 4,300 of the cells are the repeaters that keep their slew
within limits.
