Runs
====

Every run is of the complete design with four keyers, at the slow corner for setup and the fast corner for hold.
Placement timing uses ideal clocks and placement parasitics.
The record of each run that decided something is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Record
   * - Trial synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 572,406
     - Trial synthesis
   * - Placement 1
     - placement
     - -3.474
     - -6071.0
     - -0.233
     -
     -
     -
     - First placement
   * - Placement 2
     - placement
     - -0.650
     - -5.990
     - -0.237
     -
     -
     -
     - First placement
   * - Placement 3
     - placement
     - 0.040
     - 0
     - -0.209
     -
     -
     -
     - First placement
   * - Placement 4
     - placement
     - 0.059
     - 0
     - -0.181
     -
     -
     - 634,178
     - First placement
   * - Placement 5
     - placement, global route outside the flow
     - 0.094
     - 0
     - -0.181
     - 0
     -
     - 634,153
     - First placement
   * - Placement 6, whole flow repeated
     - placement
     - 0.094
     - 0
     - -0.181
     -
     -
     - 634,153
     - First placement
   * - Clock tree 1 to 6
     - clock tree
     - 0.074
     - 0
     - 0.050
     -
     -
     - 697,878
     - Clock tree
   * - Route 1
     - detailed route, stopped
     -
     -
     -
     - 0
     - 4
     -
     - First route
   * - Route 2
     - detailed route
     - -2.476
     - -42.5
     - -0.024
     - 0
     - 0
     - 699,360
     - First route
   * - Route 2, ECO round and GDS
     - GDS
     - -0.107
     - -0.253
     - -0.040
     - 0
     - 0
     - 701,215
     - First route
   * - First sign-off
     - whole sign-off of that GDS
     - -0.072
     - -0.110
     - -0.013
     - 0
     - 271
     - 701,215
     - First sign-off
   * - Second build, to GDS
     - GDS, ECO round
     - -0.238
     - -0.432
     - 0.018
     - 0
     - 0
     - 708,483
     - Second sign-off
   * - Second sign-off
     - whole sign-off, recorded
     - -0.041
     - -0.041
     - 0.080
     - 0
     - 0
     - 708,483
     - Second sign-off
   * - Third build, ECO with a 0.75 ns slew clamp
     - ECO round, stopped in global routing
     -
     -
     -
     -
     -
     -
     - Third sign-off
   * - Third build, to GDS
     - GDS, ECO round
     - -0.221
     - -0.657
     - 0.038
     - 0
     - 0
     - 709,156
     - Third sign-off
   * - Third sign-off
     - whole sign-off, recorded
     - -0.043
     - -0.063
     - 0.070
     - 0
     - 0
     - 709,156
     - Third sign-off
   * - Fourth build, Metal2 region adjustment in the gaps
     - global route, stopped after 280 extra iterations
     -
     -
     -
     - not cleared
     -
     -
     - Fourth build
   * - Fourth build, to GDS
     - GDS, ECO round
     - -0.045
     - -0.087
     - 0.045
     - 0
     - 0
     - 718,243
     - Fourth build
   * - Release run, clean build of 6edb793
     - whole sign-off, recorded
     - -0.184
     - -0.192
     - 0.078
     - 0
     - 0
     - 718,038
     - Release 1.0 run
   * - New RTL, registers and their buffers moved into the channels
     - global route, stopped after two rounds of extra iterations
     -
     -
     -
     - not cleared
     -
     -
     - Macro inputs from the channels
   * - Release run, clean build of 2196dfc
     - whole sign-off, recorded
     - +0.149
     - 0.000
     - 0.056
     - 0
     - 0
     - 729,044
     - Release 1.1 run
   * - Release run of d9ae064, held-trunk ECO round on the routed database of 2196dfc
     - whole sign-off, recorded
     - +0.151
     - 0.000
     - 0.066
     - 0
     - 0
     - 729,075
     - ECO round with a held clock trunk
   * - Release run, clean build of 7e8eecb (release 1.2's flow inputs)
     - whole sign-off, recorded
     - +0.151
     - 0.000
     - 0.066
     - 0
     - 0
     - 729,075
     - Release 1.2 run from an empty build folder
   * - First build of release 1.3, clean build of 0a23bb4
     - whole sign-off, 85.85 mW, equiv and rtl failed on the tree stage's gate chains
     - -0.244
     - -0.244
     - 0.074
     - 0
     - 0
     - 697,374
     - First build of release 1.3
   * - Second build of release 1.3, 0349685's flow on the first build's placement inputs
     - ECO round, sign-off slack and routing only
     - -0.084
     - -0.084
     - 0.075
     - 0
     - 0
     - 696,185
     - Release 1.3
   * - Trial build of the balanced tree, tree stage without the link moves and the ECO round of aec8678, on f2d5e56's placement
     - final database, sign-off slack, clocks and electrical only
     - +0.148
     - 0.000
     - 0.065
     - 0
     - 0
     - 697,169
     - Clock tree balanced to planned arrivals
   * - Release run of release 1.3, clean build of 54de502
     - whole sign-off, recorded, 85.93 mW
     - +0.168
     - 0.000
     - 0.078
     - 0
     - 0
     - 697,463
     - Release 1.3
   * - Trials of revision 1 in metal on a copy of release 1.3's final database
     - change routed, then the change's whole sign-off on the trial build
     - +0.168
     - 0.000
     - 0.078
     - 0
     - 0
     - 697,463
     - Release 1.4
   * - Release run of release 1.4, clean build of da582ea
     - whole sign-off of release 1.3 and 1.4, recorded, 85.93 mW
     - +0.168
     - 0.000
     - 0.078
     - 0
     - 0
     - 697,463
     - Release 1.4
   * - Trial of release 1.4's flow at 6.734 ns, build of dea9c2f
     - global route, stopped in detailed routing
     - -0.054
     -
     -
     - 0
     -
     -
     - Release 2.0
   * - Booth multipliers in synthesis, trial build of dea9c2f
     - placement
     - -0.096
     - -0.832
     -
     -
     -
     - 651,214
     - Release 2.0
   * - Build A of 584d87f, chains out and fast hold plan
     - global route, stopped in detailed routing
     - -0.063
     - -0.066
     - +0.054
     - 0
     -
     - 700,741
     - Release 2.0
   * - Build B of 03df491, with the fitted clock wire estimate
     - whole sign-off, 90.64 mW
     - +0.056
     - 0.000
     - +0.060
     - 0
     - 0
     - 702,305
     - Release 2.0
   * - Trial of 7359be8 with a larger slow-corner clock wire capacitance
     - detailed route
     - -0.317
     - -2.758
     - +0.007
     - 0
     -
     - 701,449
     - Release 2.0
   * - Release run of release 2.0, clean build of 4a72fe4
     - whole sign-off, recorded, 90.64 mW
     - +0.056
     - 0.000
     - +0.060
     - 0
     - 0
     - 702,305
     - Release 2.0
   * - Trial of 87acf5d, revision 0.1.3 and the trunk model
     - final stage
     - -0.916
     - -26.310
     - +0.052
     - 0
     - 0
     - 694,157
     - Release 2.1
   * - First build of 037467e, with the pointer logic in the channels
     - ECO round
     - -1.024
     - -6.330
     - +0.051
     - 0
     - 0
     - 695,420
     - Release 2.1
   * - First release run of release 2.1, clean build of d704978
     - whole sign-off, failed on parasitics, 90.17 mW
     - +0.213
     - 0.000
     - +0.050
     - 0
     - 0
     - 695,245
     - Release 2.1
   * - Final stage with the check of extracted nets, on d704978's ECO database
     - final stage, sign-off's routing, parasitics, LVS, DRC and antenna
     - +0.213
     - 0.000
     - +0.050
     - 0
     - 0
     - 695,245
     - Release 2.1
   * - Scan order by region, on d704978's netlist
     - global route after repair
     - +0.150
     - 0.000
     - +0.029
     - 0
     -
     - 695,519
     - Release 2.1
   * - Clean build of 7ebaf48
     - whole sign-off, failed on a stale pending row, 90.17 mW
     - +0.118
     - 0.000
     - +0.049
     - 0
     - 0
     - 696,800
     - Release 2.1
   * - Release run of release 2.1, clean build of a0ba732
     - whole sign-off, recorded, 90.17 mW
     - +0.118
     - 0.000
     - +0.049
     - 0
     - 0
     - 696,800
     - Release 2.1
   * - Rebuild of release 2.1 from 399d588
     - final layout, clock-trunk fails on both port nets
     - +0.118
     - 0.000
     - +0.050
     - 0
     -
     - 696,800
     - Release 2.2
   * - Port nets on the trunk rule, 9b03b2b
     - placement, stopped on chain 7's plan
     -
     -
     -
     -
     -
     -
     - Release 2.2
   * - Port nets on the trunk rule, 50ce91c
     - detailed route, clock-trunk passes, stopped there
     - +0.090
     - 0.000
     - +0.018
     - 0
     - 0
     - 698,920
     - Release 2.2
   * - Handshake without core reset, 4cf95a0
     - clock tree, stopped 0.101 ns early in the centre band
     -
     -
     -
     -
     -
     -
     - Release 2.2
   * - Early rule of the arrival plan, 7c307be
     - global route after repair
     - -0.742
     - -20.470
     - +0.026
     - 0
     -
     - 699,905
     - Release 2.2
   * - Early rule of the arrival plan, 7c307be
     - detailed route, clock-trunk passes, stopped there
     - -0.868
     - -22.819
     - +0.016
     - 0
     - 0
     - 701,102
     - Release 2.2
   * - Repair slew of 1.0 ns, trial of 4896ef5
     - global route after repair
     - +0.028
     - 0.000
     - +0.033
     - 0
     -
     - 700,678
     - Release 2.2
   * - Release run of release 2.2, 4896ef5
     - sign-off, SIGNOFF PASS, 21 of 22 steps
     - +0.047
     - 0.000
     - +0.041
     - 0
     - 0
     - 702,550
     - Release 2.2
