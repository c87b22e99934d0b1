a1 to h1, r27: closing the derivative on its outline
====================================================

The first pass (run r26) met the crosstalk bound only with the four-lane
flow's setup margin of 0.8 ns over the whole design, left 6 gcell edges
over the router's reserve and built a core_clk tree two cells deeper than
its plan. These trials took the margin away, found the paths that the
bound then fails, and changed the RTL and the floorplan at those causes.
Each trial is the derivative's flow from synthesis in a build folder of its
own, to the whole global route or to GDS, with ``SETUP_SLACK_MARGIN=0``.
Routed trials were judged by the sign-off's slack and electrical checks on
their final layout (``--only slack,electrical``) and by ``make crosstalk``
on that check's extraction. Run r27 is the build of the committed flow in
the project checkout from which the derivative's views were committed.

Crosstalk bound
---------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL and settings
     - setup, hold (ns)
     - setup with coupling doubled (ns)
     - failing endpoints
   * - r26
     - first pass: margin 0.8 ns, transition limit 0.6 ns
     - +0.995, +0.122
     - +0.250
     - 0
   * - t8a
     - no margin, limit 1.0 ns
     - +0.649, +0.081
     - -0.586
     - 8
   * - a1
     - memory access stage, no margin, limit 1.0 ns
     - +0.618, +0.097
     - -0.428
     - 1
   * - a2
     - a1 with the kit's limit of 2.5 ns alone
     - +0.458, +0.085
     - -2.243
     - 19
   * - f1, r27
     - access stage and registered read word, no margin, limit 1.0 ns,
       release floorplan
     - +0.542, +0.103
     - +0.277
     - 0

In t8a every failing endpoint was an SRAM pin register in a wrapper, reached
from the refill arbiter in the front-end column in the same cycle as its
arbitration, over 483 to 1,154 um wires driven by small cells::

   Startpoint: u_control.u_refill.buffer_go$_SDFF_PP0_
   Endpoint: u_weight[2].u_sram.addr_q[6]$_DFF_P_
      0.378    3.761 v rebuffer4827/Y (sg13g2_inv_2)
      ...  ten more rebuffers with slews of 0.4 to 0.6 ns ...
      0.629   10.457 v rebuffer17348/Y (sg13g2_inv_2)
                             -0.610   slack (VIOLATED)

With the accesses registered in the front end (a1) those endpoints met the
bound. The one left was the debug read's way back, from the refill unit's
held memory choice through the fourteen-way select of the SRAM wrappers'
output registers into MEM_DATA, with the select going out to the memories
and the word coming back in one cycle::

   Startpoint: u_control.u_refill.read_memory[3]$_DFFE_PP_
   Endpoint: u_control.u_regs.mem_data[13]$_SDFF_PP0_
      0.885    8.253 ^ rebuffer16776/Y (sg13g2_inv_2)
      0.902    9.154 v rebuffer16777/Y (sg13g2_inv_2)
                             -0.428   slack (VIOLATED)

The read word now has a register of its own and a one-hot memory choice
registered at the read's start (design plan, Memory access stage at eight
lanes). In f1 the doubled coupling costs 0.265 ns of setup, against 1.046 ns
in a1, and the bound holds by +0.277 ns, with hold at +0.069 ns with the
coupling left out at the fast corner. The kit's transition limit of 2.5 ns
alone (a2) fails the bound at 19 endpoints, because the repairs then leave
single-drive gates on long wires, so the flow keeps its own limit of 1.0 ns.
The next worst endpoints under doubled coupling in a1, apart from the read
word, were the access stage's enable registers (+0.366 ns) and the lanes'
multiplier registers (+0.41 ns and more).

Global route
------------

The trials at global route are listed in the design plan (Floorplan at
eight lanes), with the gcell edges over the adjusted capacity that the
whole route after repair left (``congestion_final.rpt`` of each trial):

.. list-table::
   :header-rows: 1

   * - trial
     - a1
     - b1
     - b2
     - c1
     - c2
     - d1
     - d2
     - e1
     - e2
     - f1, r27
     - h1
     - g1
     - g2
   * - edges
     - 9
     - 8
     - 9
     - 4
     - 7
     - 12
     - 16
     - 10
     - 35
     - 5
     - 21
     - 21
     - 26

d2 is b2 with every SRAM pin face held to 40% density. g1 and g2 are f1
without the square of 12% density at the geometry SRAM's north-east
corner and with it at 40%: the edges gathered round that corner (21 and
26), so the square stays. Tracing the nets in
the hot edges back through their buffers (a1) gave the phasor broadcast to
the north lanes as the largest share at the geometry SRAM's north-east
corner, so b2 holds the phasor unit in the front-end column. In r27 the
edges left at that corner carry clock leaves, the geometry wrapper's wires
to its SRAM pins and the refill bus to the geometry SRAM, and no phasor
net. The allowance of 8 edges stays for the derivative (not met as asked).
Every routed trial's detailed route ended with no violation.

Clock tree
----------

The builder's mean latency after the tree, slow corner, on its own wire
estimates:

.. list-table::
   :header-rows: 1

   * - trial
     - a1
     - a2
     - b1
     - b2
     - c1
     - c2
     - d1
     - d2
     - e1
     - e2
     - f1, r27
     - h1
   * - latency (ns)
     - 2.185
     - 2.725
     - 2.631
     - 2.244
     - 2.690
     - 1.952
     - 2.704
     - 2.623
     - 2.201
     - 2.729
     - 2.344
     - 2.103
   * - builder's skew (ns)
     - 0.138
     - 0.146
     - 0.131
     - 0.156
     - 0.192
     - 0.155
     - 0.161
     - 0.158
     - 0.133
     - 0.205
     - 0.127
     - 0.133

From b1 on the core_clk pin stands 880 um up the west edge. From f1 on the
trunk's three buffers are ``buf_16`` (in b1 the builder had made them
``buf_4``, ``buf_4`` and ``buf_8``). The latency moves with the branches
that the builder places below the root, which is why the plan's aim is now a
band. ``make clock-arrivals`` on r26 and f1 gave the arrivals at the
registers on the sign-off's extraction (design plan, Levels and skew): the
registers spread 0.248 and 0.229 ns, the gated domains' means 0.186 and
0.178 ns, and the median domain 0.017 and 0.022 ns inside.

ECO and the four-lane block
---------------------------

The group switch on r27's routed base, in metal alone: 141 spare gates
(18 of them drive-2), 16 spare buffers and 6 spare flops, no cell added,
removed, moved or resized, 400 nets rerouted, setup +1.434 ns and hold
+0.178 ns at the change's endpoints in the ECO script. Its scan shift (16
chains, 9,545 flops), reset simulation and floorplan check (8 of 8)
passed. On the base the equivalence proof of the placed netlist, scan
shift (16 chains, 9,539 flops) and floorplan check (8 of 8, starting
utilization 52.3%) passed.

After every shared change of this work the four-lane synthesized netlist,
its base final DEF and its ECO final DEF rebuilt byte-equal to run r25's.

Not run: the sign-off's power check on the trials (the release run gives
the derivative's power), and a whole sign-off of any trial.
