Donousa-ME hand-off views
=========================

The block is handed to chip integration as its final layout together with
the views that the chip's flow reads: an abstract, the netlist, parasitics,
a timing model for each corner and the constraints of each mode.
The views handed over are those of release 2.2, which runs ``clk`` at
148.5 MHz and carries revision 1 in its RTL.
They are built by ``make signoff`` from commit 4896ef5.
``make -C flow all`` builds the final layout in ``build/final`` and the
views in ``build/views``, and ``make signoff`` runs the same build before it
signs them off.
No view is kept in the repository.

Release 2.2 is synthesized, placed and routed afresh by the normal flow,
and every view is written from its own layout.
It replaces release 2.1, built from commit a0ba732.
Release 2.0, built from commit 4a72fe4, was the first layout at 148.5 MHz,
and release 1.4, built from commit da582ea, was revision 1 made in metal on
release 1.3's layout.
The ports, the outline and the supply grid of release 2.2 are those of
releases 2.1, 2.0 and 1.4.
The abstract of release 2.2's release run equals release 2.1's byte for
byte, so a chip that reads release 2.1's abstract keeps it.
The netlist, parasitics, timing models and constraints are new, and the
chip must read them.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``build/final/donousa_me.gds``
     - ``make -C flow final``, streamed from the final DEF with the kit's
       layouts
   * - abstract
     - ``build/views/donousa_me.lef``
     - ``make -C flow views``
   * - netlist
     - ``build/views/donousa_me.v``
     - ``make -C flow views``
   * - parasitics
     - ``build/views/donousa_me_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``make -C flow views``, copied from the final stage's extraction
   * - timing model
     - ``build/views/donousa_me_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make -C flow views``
   * - constraints
     - ``build/views/donousa_me_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - ``make -C flow views``

The views are written from the final database, ``build/final/final.odb``,
by ``flow/views.tcl``.
They are made again when that database, ``flow/views.tcl`` or a
constraints file changes in content.
Each timing model and each constraints file is written by an OpenROAD
session of its own, which leaves its log in the views folder.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - extracted capacitance times 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - extracted
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - extracted capacitance times 0.88

Setup is closed at the slow corner, and hold at the slow and fast corners.
The kit's extraction rules are nominal only, so the slow and fast
parasitics scale the extracted capacitance.
The SPEF files are already scaled, so the chip's timer reads each at its
own corner with no further scale.
The SRAM's fast view is characterized at -55 C.

Sources against sign-off
------------------------

The parasitics are the final stage's extraction, OpenRCX with the kit's
rules in ``libs.tech/librelane/openrcx``.
Sign-off extracts the final layout with the same rules and scales, and on
the final layouts of releases 2.0, 2.1 and 2.2 its three SPEF files equal
the flow's apart from their date line.

Sign-off times the standard cells with the flow platform's Liberty files
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), revision 0.1.3, and every stage
of the flow and each timing model read the same files, together with the
kit's SRAM Liberty files.
``make timing-agreement`` compares the flow's slack of the final layout
with sign-off's, and in the release run of release 2.2 the flow read each
of the 200 worst endpoints of every check within 1.5 ps of sign-off.

The kit's own standard-cell files are revision 0.1.4, whose pin
capacitances and tables differ.
A chip timed with revision 0.1.4 around this block reads it slower.
``make liberty-revision`` times the final layout with each revision on the
same parasitics, and in the release run of release 2.2 it read:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 0.1.3, as signed off
     - Revision 0.1.4
   * - setup, slow corner, ``func`` and ``bist``
     - +0.047 ns
     - -0.106 ns
   * - setup, slow corner, ``shift``
     - +0.345 ns
     - +0.211 ns
   * - hold, fast corner, every mode
     - +0.042 ns
     - +0.006 ns

The figures are the flow's own timing, which for revision 0.1.3 equals
sign-off's within the agreement above.
Revision 0.1.4 is not a sign-off limit of the block, but with it the
block's own timing misses setup in ``func`` and ``bist``.
Release 2.0's timing models were written with revision 0.1.4 and were
pessimistic against its sign-off.

Each timing model is written in a session that loads its own corner alone.
With several corners loaded, the fast model takes the slow corner's
delays, which would hide hold misses at the chip level.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints read
     - ``clk`` period
     - ``reg_clk`` period
     - Pins held
   * - ``func``
     - ``constraints/func.sdc``
     - 6.734 ns
     - 40 ns
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - ``constraints/shift.sdc``
     - 40 ns
     - 40 ns
     - ``scan_en`` and ``test_mode`` high
   * - ``bist``
     - ``constraints/func.sdc``, then ``constraints/bist.sdc``
     - 6.734 ns
     - 40 ns
     - as in ``func``, and ``test_mbist_enable`` high

OpenSTA writes each mode's file from these sources with the typical corner
loaded and both clocks propagated.
The port budgets of the interface document are referenced to a register
clock pin near the mean clock arrival of the layout (``-reference_pin``),
so the files apply to the block's own netlist and parasitics.
The pin is picked again on every layout.

Timing model
------------

The model is written by OpenSTA's ``write_timing_model`` from the routed
database, the corner's parasitics and ``constraints/func.sdc``, so it
describes functional operation at 148.5 MHz.
Scan shift and BIST are timed at the chip level on the netlist, its
parasitics and the constraints of their mode.

Both clocks are propagated through the routed tree from their ports, and
their source latency is set to 0.
Every arc therefore starts at the block's clock port and includes the
tree's latency.
The clock ports carry that latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the chip adds its own latency up to the
port.
An input whose path to its register is shorter than the tree's latency to
that register has a negative setup and a positive hold, as the source
inputs have.

The constraints' driving cell (``sg13g2_buf_2`` on every input) is left
out while the model is made, so that the arcs do not count a driver that
the chip provides.
Setup and hold are single values, and clock-to-output arcs are tables over
the output load.

The model holds no setup and hold, or no clock-to-output arc, for these
ports:

* ``rst_n``, ``reg_rst_n`` and ``test_mbist_enable`` are asynchronous and
  enter through synchronizers. The constraints bound them to one period of
  their clock and drop their hold, so the model holds a setup arc alone.
* ``scan_en`` and ``test_mode`` are static.
* ``reg_wdata[15:12]`` and ``reg_rdata[15]``, ``[13]`` and ``[12]`` are
  unconnected or tied, since no register holds those bits and they read 0.
* ``VDD`` and ``VSS`` are listed as plain pins.

Abstract and layers
-------------------

The abstract is the macro ``donousa_me`` of class ``BLOCK``, with the size
of the die.
It is written with ``-bloat_occupied_layers``, so every layer that the
block uses is an obstruction across the block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - Metal1
     - cell pins and the supply rails
   * - Metal2 to Metal5
     - signal and clock routing, and the signal pins
   * - Metal5
     - horizontal supply straps, and stripes across the SRAMs
   * - TopMetal1
     - vertical supply straps, which are the ``VDD`` and ``VSS`` pins
   * - TopMetal2
     - nothing, since it belongs to the chip

Signals use Metal1 to Metal5.
The supply pins are the grid's vertical TopMetal1 straps, 16 um wide, in
pairs every twentieth of the die's width.
The chip feeds each rail from its TopMetal2 straps at five taps on the
block's horizontal centreline, at x = (i + 0.5) W/5 for a die width W, as
the physical plan specifies.

Figures of the views
--------------------

The figures below were read from ``build/views`` as the release run of
release 2.2 built them.
That run is ``make signoff``, which built every stage from synthesis on.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - File
   * - abstract size
     - 2,308.8 x 1,406.16 um, as the die in ``build/final/final.def``
     - ``donousa_me.lef``
   * - pins
     - 379, ``VDD`` and ``VSS`` included
     - ``donousa_me.lef``
   * - obstructions
     - Metal1 to TopMetal1, from y = 0 to 1,402.6 um across the width
     - ``donousa_me.lef``
   * - signal pins
     - Metal3 on the west and east edges, Metal2 on the south edge
     - ``donousa_me.lef``
   * - ``clk`` tree latency, min and max, rising edge
     - 1.094 and 2.711 ns slow, 0.696 and 1.665 ns typical, 0.464 and
       1.059 ns fast
     - ``donousa_me_*.lib``
   * - ``reg_clk`` tree latency, min and max, rising edge
     - 0.701 and 0.843 ns slow, 0.428 and 0.521 ns typical, 0.272 and
       0.334 ns fast
     - ``donousa_me_*.lib``
   * - setup and hold of the 276 source inputs at the slow corner, rising
       and falling data
     - setup -1.942 to -1.008 ns, hold 1.084 to 2.047 ns
     - ``donousa_me_slow.lib``
   * - period of ``clk``
     - 6.734 ns in ``func`` and ``bist``, 40 ns in ``shift``
     - ``donousa_me_*.sdc``

The whole sign-off of release 2.2 in that run, with
``signoff/donousa_me.toml``, ended with ``SIGNOFF PASS donousa_me: 29
passed``.
It met setup and recovery with a worst slack of 0.047 ns at the slow corner
and hold with a worst slack of 0.041 ns at the fast corner.
No pin was over the slew, capacitance or fanout limits in any mode or
corner, and the worst slew was 0.5937 ns against a limit of 0.5952 ns at
the slow corner, at ``A_DIN[28]`` of ``g_keyer[0].u_delay_line.u_ram_high``,
the SRAM of keyer 1's pair that holds words 256 to 511.
In the same run ``make check-views`` passed its 27 checks on them.
The views fault script plants eight faults, which must fail the check in
10 expected ways, and all of them did while the clean views passed.
Every other own check of that run passed as well, apart from
``make clock-estimate``, which stands on the pending list.

Rebuilding and checking
-----------------------

The layout and the views are rebuilt with::

    make -C flow all

and checked with::

    make check-views
    make check-views-faults

``make check-views`` runs ``scripts/check_views.py`` on ``build/views``
with the die area of ``build/final/final.def``, and ``VIEWS_DIR`` and
``FINAL_DIR`` point it at another build.
It prints a line for each check and a last line ``VIEWS PASS`` or
``VIEWS FAIL``.
It requires every file, the same ports with the same directions in the
abstract, the netlist, each model and each parasitics file, ``VDD`` and
``VSS`` on TopMetal1 alone, nothing on TopMetal2, and the size of the die.
Each model must carry its own corner's voltage, a clock arc on every output
and setup and hold on every data input.
Clock latency, clock-to-output delay and the setup-plus-hold window of every
port must grow from the fast corner to the slow one, and each constraints
file must give both clocks the periods of its mode.
Each constraints file must also stand alone.
The check rejects a ``source``, ``proc``, ``load``, ``package`` or
``namespace`` line and any path of the installed sign-off command, and reads
the file in a fresh OpenSTA session with the kit's typical Liberty and the
block's netlist, where any warning or error, new command or clock other than
``clk`` and ``reg_clk`` fails it.

``make check-views-faults`` runs ``tests/views_faults/run.sh`` on the same
views.
It plants the slow model under the fast model's name, a fast model written
with the slow delays, an abstract without one pin, a constraints file with
a wrong period, a cut model, a constraints file that sources the sign-off
command's helper, one that calls that helper without sourcing it and one
with a false path to a pin that does not exist.
It passes only if the check fails each of them for the expected reason and
passes the clean views.

Density
-------

The block carries no fill, and density is judged after the chip's fill.
``make density`` reads ``build/final/donousa_me.gds`` and writes the
density of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 over
the die and in the kit's windows of 800 um stepped by 400 um to
``build/reports/density.txt``, against the kit's maximum and, for
information, its minimum, which the chip's fill is left to meet.
The rule values are read from the kit's technology files at run time.
It fails when a layer or window is above its maximum, a layer other than
TopMetal2 is empty, or an input cannot be read, which
``make check-density-faults`` shows on planted layouts.

Power, IR drop and electromigration reports
-------------------------------------------

The chip is handed the supply results at the peak workload as text
reports.
``make reports`` writes them to ``build/reports`` from the whole sign-off
run in ``build/signoff/full`` and the final database, and ``make signoff``
runs it after that sign-off.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``power.txt``
     - power of the sustained run ``+test=workload`` by clock, macros,
       sequential and combinational logic, its simulated time and the
       bench's share of active cycles, or a note that the run holds none
   * - ``ir_drop.txt``
     - static drop of each rail at the workload's power and at 1.25 times,
       the worst pin's layer and location, and the current of each tap
   * - ``electromigration.txt``
     - the electromigration check's table by rail, layer and via type at
       1.25 times the workload's current, and the segments it leaves out
   * - ``power_groups.txt``
     - power of the same run by design unit and by register group, with
       the groups whose registers hold

The power is that of the workload at 148.5 MHz.
The electromigration report is written by the check itself and ends on the
check's verdict line, so the two cannot disagree.
It is written when the check fails as well, and ``make reports`` then
fails.
Each report is removed at the start of its run and fails with a non-zero
exit when an input file or figure is missing, which
``make check-reports-faults`` shows on planted bad inputs.
The IR drop report compares the drop with the specification's limit and
leaves the verdict to sign-off's own ``ir`` check.
The integration notes give the figures of these reports for the chip.

Constraints for the chip
------------------------

The chip's timer reads each mode's constraints file with the block's
netlist and parasitics, or with the timing model in the block's place.
What each file must contain for that use is held by the views check,
described under Rebuilding and checking.
