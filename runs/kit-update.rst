Late kit update inputs
======================

The late kit update bans the full-adder and majority cells and the
fractional-drive inverters and buffers in every Vt, and raises wire
capacitance by 12% on M1-M3 and by 6% on M4-M7. ``make kit-update`` derives
its three inputs from the installed kit into ``build/kit_update``, and
``make check-kit-update`` checks them against the kit and the frozen layouts.
The ECO that applies them is not done yet.

Derivation
----------

The script reads every standard-cell LEF of the kit and the SS Liberty of each
Vt, and sorts the cells by their output functions. A cell with a majority
output and a parity output of the same three inputs is a full adder, a cell
whose one output is the majority of three inputs or its complement is a
majority cell, and a cell with one input and one output that copies or inverts
it is a buffer or an inverter. The drive strength comes from the name, where
``xp67`` means x0.67 and ``x5p33`` means x5.33, and fractional drive means a
drive below x1. The name prefixes must agree with the functions, and a cell
named as a banned kind without a timing view stops the run. The clock
inverters of drive x5.33, x6.67 and x9.33 and the half adder ``HAxp5`` are not
under the ban.

.. list-table:: Banned cell types, each in the R, L, SL and SRAM Vt
   :header-rows: 1

   * - Kind
     - Cells
     - Types
   * - full adder
     - ``FAx1``
     - 4
   * - majority cell
     - ``MAJIxp5``, ``MAJx2``, ``MAJx3``
     - 12
   * - inverter below x1
     - ``INVxp33``, ``INVxp67``
     - 8
   * - buffer below x1
     - ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67``
     - 16

``dont_use.txt`` holds the frozen list unchanged and then the 40 banned cells
by full name, each with its reason.

The extraction rules give each metal layer tables for its contexts, a plane
below (``OVER``), above (``UNDER``), on both sides (``OVER a UNDER b``), a
diagonal neighbour above (``DIAGUNDER``) and the resistance model
(``RESOVER``). A row holds the distance to the neighbour, the coupling
capacitance to it, the capacitance to the context's planes (ground and fringe
together) and the resistance. The script multiplies the coupling and ground
columns of every table of M1-M3 by 1.12 and of M4-M7 by 1.06, and leaves the
distances, the resistances and the ``RESOVER`` tables as they are. A row
belongs to the layer of the wire it describes, so a term between two layers
of different factors, such as an M3 wire under an M4 plane, takes the factor
of the wire's own layer. The rules give each context as one sum that cannot be
split between the layers, and this way every wire's capacitance rises by its
own layer's figure. In extractions of the frozen lane with edited copies of
the kit's rules, run by hand, doubling the coupling column raised the coupling
capacitance 2.39 times, doubling the ground column raised only the ground
capacitance, and changes to the third column of the ``RESOVER`` tables or to
the title line left the extraction unchanged to the byte.

``layer_rc.tcl`` holds the platform's layer values with the capacitance of
M1-M7 scaled in the same way. Vias carry resistance only and are copied. The
platform's signal and clock wire estimates name no layer, so they take the
larger factor, 1.12, and never read low.

The script stops with the file and line on any line it does not recognize, an
unknown table kind, a layer number outside the kit's ten routing layers, a
row of other than four numbers, a count that does not match its rows, or a
file that ends before its density model closes. It writes nothing then.

Run kit-update-1
----------------

``make kit-update check-kit-update`` ran at commit b9163ba on 4 threads, on
the lane's and the top's final layouts as they stood in the build folder. It
took 18 s, most of it reading the Liberty.

Every capacitance row of M1-M7 with a value was scaled by its layer's factor
and every other line matched the kit's, 1,821 rows in all (117, 213 and 264
on M1 to M3, and 311, 323, 315 and 278 on M4 to M7).

The lane was extracted with the kit's rules and with the scaled ones. Nets are
grouped by the factors of the layers that carry their wires, and then by the
factor of the layers that carry most of their wire.

.. list-table:: Wire capacitance of the frozen lane, in pF
   :header-rows: 1

   * - Nets
     - Count
     - Kit's rules
     - Scaled rules
     - Ratio
   * - wire on M4-M7 only
     - 2
     - 0.019630
     - 0.020812
     - 1.0602
   * - wire on M1-M3 only
     - 18,501
     - 4.054881
     - 4.541466
     - 1.1200
   * - wire on both groups
     - 6,026
     - 19.538721
     - 21.079519
     - 1.0789
   * - most wire on M4-M7
     - 3,551
     - 14.822130
     - 15.878261
     - 1.0713
   * - most wire on M1-M3
     - 20,978
     - 8.791101
     - 9.763537
     - 1.1106
   * - all routed nets
     - 24,529
     - 23.613232
     - 25.641798
     - 1.0859

The check fails unless a group on one factor rises by that factor within
0.002 and a mixed group lands between its factors. The layer values that the
layout reports after reading each file rise by 1.117 to 1.120 on M1-M3 and by
1.058 to 1.064 on M4-M7, within the three digits of the report.

.. list-table:: Banned instances in the frozen netlists
   :header-rows: 1

   * - Kind
     - Lane
     - Top alone
     - Top with eight lanes
   * - full adder
     - 2,609
     - 360
     - 21,232
   * - majority cell
     - 113
     - 64
     - 968
   * - inverter below x1
     - 2,374
     - 1,169
     - 20,161
   * - buffer below x1
     - 794
     - 12,615
     - 18,967
   * - all
     - 5,890
     - 14,208
     - 61,328

By Vt, the lane holds 409 R, 1,437 L and 763 SL full adders, 34 R, 36 L and
43 SL majority cells, and 1,639 R, 526 L and 209 SL inverters. The buffers are
all ``HB`` delay cells in R, which the layout's hold repair placed. The counts
of full adders, majority cells and fractional-drive cells agree with the cell
count script on the same netlists.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - kit's rules cut at byte 60,000, inside a number
     - stops at line 2265, a row with no numbers
   * - kit's rules cut inside a table at line 2186
     - stops, 12 rows then an empty line instead of ``END DIST``
   * - kit's rules cut after a whole table
     - stops, density model 0 is not closed
   * - a table kind renamed ``SIDEOVER``
     - stops, unknown table kind
   * - ``LayerCount 11``
     - stops, 11 layers in the rules against 10 routing layers
   * - rules scaled by 1.12 on M1-M7
     - the rules check fails on 1,227 rows and each of M4 to M7, and the
       capacitance check on the M4-M7 nets at 1.1200
   * - the kit's extraction given as the scaled one
     - the capacitance check fails on all three groups at 1.0000
   * - the kit's layer report given as the scaled one
     - the layer check fails on M1 to M7
   * - a lane folder without final layouts
     - the make target stops on the missing database
   * - the frozen netlists with ``--require-none``
     - fails on 5,890 and 14,208 banned instances

In each failure of the derivation no output was written.

Open
----

The ECO is not done. The layout stages still read the kit's extraction rules
and layer values, and must read ``build/kit_update`` for it. Every delay cell
of the kit falls under the ban, while the layout's hold repair uses them at
both levels, so hold must be repaired with buffers of drive x1 or more.

The extraction covers the M4-M7 factor with two nets only and does not reach
M1, which carries no wire in the lane, so those tables are checked by the
line-by-line comparison alone. The scaled signal and clock wire estimates are
not read back, and the top was not extracted.
