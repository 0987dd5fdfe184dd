Release 1.1 run
===============

Release 1.1, commit 2196dfc, brought the registered read port, so that
every macro input comes from a register of its own delay line
(``runs/macro_inputs.rst``), kept the BIST engines apart in synthesis,
moved the registers that drive macro pins into the channels, and corrected
the clock trunk check (``runs/clock_trunk_taper.rst``).
Its clean build's whole sign-off failed only on a stale pending row and on
two SRAM data pins 6.4 ps over the slew limit, which its ECO round had
sized before routing.
A first build of release 1.2 reused this build's stages up to routing and
passed the whole sign-off and ``--release`` (``runs/eco_held_trunk.rst``).

The release run is ``make signoff`` in a clean clone of 2196dfc with an
empty build folder.
It rebuilt the block from synthesis at eight threads, ran the whole
sign-off with ``--record``, which wrote ``runs/signoff.csv``, and then the
project's own checks on the final layout, each followed by its planted bad
inputs.
It took 104.5 minutes.
``signoff run signoff/donousa_me.toml --release`` then ran on the same
build, from the commit that holds this run's figures.

What changed since 1.0
----------------------

* Every macro input comes from a register of its own delay line: the read
  pointer, a copy of the delay, a flag for a delay above 0 and all four
  port enables are registers loaded one edge ahead, as the macro inputs
  record describes.
* Synthesis keeps the BIST engines apart until mapping, and placement moves
  the registers that drive macro pins directly into the channels.
* The clock trunk check accepts a pin taper only inside the detailed
  router's own taper region, as the clock trunk taper record describes.
* The sign-off step of ``make signoff`` fails unless the verdict is
  ``SIGNOFF PASS``, and each step prints its check's verdict line.
* The bench checks delay changes at swaps, update-now in mid-line and each
  restart cause, and ``make delay-line-proof`` compares the registered read
  port formally with the former one.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Time (s)
   * - synthesis
     - 39,377
     -
     -
     -
     - 36
   * - placement, ideal clocks
     - 39,775
     - 56.0%
     - +0.027
     - -0.269
     - 214
   * - clock tree
     - 41,886
     - 58.2%
     - -0.022
     - +0.042
     - 303
   * - global route, before and after repair
     -
     -
     - -0.962 and +0.075
     -
     -
   * - detailed route, extracted
     - 42,607
     - 58.5%
     - -0.229
     - -0.097
     - 1,693
   * - ECO round, extracted
     - 42,896
     - 58.6%
     - +0.069
     - +0.043
     - 1,214
   * - final database, GDS and views
     -
     -
     -
     -
     - 160

The global router cleared its overflow in ten extra iterations and kept the
trunk rule on every trunk net.
Before its repair, the worst path at global route ran from the swap decode
in the settings to the program line's read enable register, and after the
detailed route the worst ran from ``u_settings.reference[1]`` to keyer 4's
read pointer, at -0.229 ns in the flow's extraction.
The ECO round repaired it.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   25 of 28 items passed, 197 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_preset_delay.u_ram_low.u_macro/A_DIN[26] 0.6016 ns
                (at most 0.5952), u_preset_delay.u_ram_high.u_macro/A_DIN[26] 0.6016 ns (at most 0.5952)
   FAIL  slack        60 of 61 items passed, 202 s
           fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row
                donousa_me:slack:setup/*/slow_1p08V_125C: remove the row
   PASS  drc          3 of 3 items passed, 1941 s
   SIGNOFF FAIL donousa_me (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen,
        rebuilt, levels, faults, record

Setup passed in every mode and corner, and ``slack`` failed only on the
pending row of release 1.0, under which nothing failed any more.
The ``shift`` and ``bist`` modes repeat the slew miss on the same two pins,
the data input ``A_DIN[26]`` of both macros of the preset line.
A ``buf_2`` 143 um into the centre band drives them and the bypass register.
The write register behind it stays in the band, since placement moves only
the registers that drive macro pins directly, and the ECO round sized the
net before its routing and does not measure it again on its own
extraction.
That round's own summary showed the two pins at 0.60 ns against 0.60 ns.

``signoff/pending`` was then rewritten from this run, with one row for the
slew miss.
``signoff run --only slack,electrical`` on the same build with that file
gave ``PASS  slack`` and ``OPEN  electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 run, 2196dfc
     - Release 1.0 run, 6edb793
   * - setup WNS, slow, ``func``
     - +0.149 ns, ``test_mbist_enable`` to its synchronizer
     - -0.184 ns on 2 endpoints
   * - setup WNS, slow, ``bist``
     - +0.248 ns
     - -0.184 ns
   * - hold WNS, fast
     - +0.056 ns
     - +0.078 ns
   * - ``shift`` setup WNS, slow
     - +0.995 ns
     - +2.169 ns
   * - clock pin slew, typical
     - 81.9 ps
     - 108.4 ps
   * - slew and capacitance misses
     - 2 and 0 pins
     - 2 and 0 pins
   * - power at the workload
     - 118.06 mW
     - 116.46 mW
   * - static IR drop, VDD and VSS
     - 0.527% and 0.446%
     - 0.494% and 0.480%
   * - supply electromigration, highest share
     - 54.2%, Metal1
     - 52.5%, Metal1
   * - cells after synthesis and in the final layout
     - 39,377 and 42,896
     - 39,917 and 42,783
   * - cell area and utilization
     - 729,044 um2, 58.6%
     - 718,038 um2, 58.3%
   * - wire length
     - 2,329.5 mm
     - 2,382.8 mm
   * - timed endpoints
     - 51,120
     - 49,794
   * - DRC, LVS, antennas, routing
     - pass
     - pass

Release run of the sign-off
---------------------------

``signoff run signoff/donousa_me.toml --release`` ran on the same build
from a59d0de, the commit that holds ``runs/signoff.csv`` of this run and
the rewritten ``signoff/pending``, in 614 s.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 242 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_preset_delay.u_ram_low.u_macro/A_DIN[26] 0.6016 ns
                (at most 0.5952), u_preset_delay.u_ram_high.u_macro/A_DIN[26] 0.6016 ns (at most 0.5952)
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed, 606 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL donousa_me (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt,
        levels, faults

A release allows no open item, so the pending slew row fails
``electrical`` there.
Every other check passed, ``record`` among them, which compared the build
with the figures that its own whole run had recorded.

Own checks
----------

.. code-block:: text

   signoff-run failed: SIGNOFF FAIL donousa_me (not signed off): 27 passed; failed: slack; open: electrical; ...
   scan-shift passed: SCAN SHIFT PASS measured lengths 743 743 743 743 743 743 743 62, equal to the netlist's chains
   reset-xcheck passed: RESET XCHECK PASS no unknown output in 1482 samples, 1257 clk cycles equal to the RTL's
   bist-netlist passed: BIST NETLIST PASS done at edge a + 1551, kit_model fail 0, own_model fail 0, keyer_pair fail 1,
        program_pair fail 1
   check-own-faults passed: OWN CHECKS BAD INPUTS PASS each of 4 bad inputs failed its check
   electromigration passed: ELECTROMIGRATION PASS 599218 segments of VDD VSS, 49606 inside cells' supply pins not
        judged (largest 0.1381 mA), highest 54.2% of the DC limit on Metal1 at 1.25 times the workload's current, bar 60%
   check-electromigration-faults passed: ELECTROMIGRATION BAD INPUTS PASS each of 3 bad inputs failed the check
   clock-trunk passed: CLOCK TRUNK PASS clk 371 nets, 87133.8 um in 6973 segments, 1561 pin tapers of 2362.8 um in
        all; reg_clk 3 nets, 417.4 um in 96 segments, 36 pin tapers of 55.9 um in all
   check-trunk-faults passed: CLOCK TRUNK BAD INPUTS PASS the clean database passed, each of 5 bad inputs failed and a
        piece on the edge of a taper region passed
   check-views passed: VIEWS PASS 27 checks
   check-views-faults passed: 11 passed, 0 failed
   density passed: DENSITY PASS 9 layers under their maximum over the die and in every window
   check-density-faults passed: 7 passed, 0 failed
   reports passed: ELECTROMIGRATION PASS 599218 segments of VDD VSS, ...
   check-reports-faults passed: REPORTS BAD INPUTS PASS the clean inputs gave 3 reports, and each of 6 bad inputs
        failed its report
   1 of 15 steps failed

The ECO round rerouted every trunk net, and the trunk check passed on the
final database.

Not checked
-----------

* Dynamic drop, and the SRAMs' own supply grids.
* Current inside the cells' own supply pins, 49,606 segments.
* Power at the slow and fast corners, and glitch power.
* Spacing of the trunk nets, which sign-off held to the LEF's spacing.
* Scan capture and fault coverage, since the project's scan check only
  shifts.
* An ECO round that keeps the trunk wires and repairs on its own
  extraction was being developed beside this run and is not in 2196dfc.
