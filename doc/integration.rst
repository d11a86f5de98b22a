Integration notes
=================

Lateen-DFE is handed over as one hard block, ``lateen_dfe``, with three
carrier paths, 232.74 x 118.53 um on ASAP7. It has three asynchronous
functional clocks, one reset per clock domain, a scan clock with eight
chains, and one pair of supply nets. Since release 1.1 most of its
registers are clocked through block clock gates (see Clock gating), and
since release 1.2 its scan chains follow the clock tree (see Test). The ports and
registers are given in the interface notes (Lateen-DFE interface) and the
function in the specification (Lateen-DFE specification). A four-carrier
block, ``lateen_dfe4``, is handed over beside it (see Four-carrier block).

From release 1.5 one layout of ``lateen_dfe`` serves two speed grades of
``dsp_clk`` (see Speed grades). ``lateen_dfe4`` has the slower grade only.

Figures below will move when the layout is rebuilt. Each one names its
source: a run in ``runs/``, together with the project's own checks on that
run's layout, or *views* for the hand-off views that ``make views`` wrote
from the layout of run 028 (final DEF ``1d67b2549712``, release 1.3), as
kept in ``release/views/`` or built there. They are renewed from the same
places.

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - Grade
     - ``dsp_clk``
     - Period
     - Signed off by
   * - 1229
     - 1,228.80 MHz
     - 813.80 ps
     - ``signoff/lateen_dfe_1229.toml``
   * - 1106
     - 1,105.92 MHz
     - 904.22 ps
     - ``signoff/lateen_dfe.toml``

The layout is closed at the faster grade and signed off by both
configurations, with the grade's own period, setup uncertainty and
crossing bounds (Constraints, Speed grades). ``conv_clk``, ``mgmt_clk`` and
``scan_clk`` do not change. A top picks the grade by the ``dsp_clk`` it
drives and takes the SDC views of that grade. The netlist, SPEF, GDS, LEF,
Liberty views, scan chain description and spare map are the same for both.

Views
-----

``make views`` writes the hand-off views from the final layout into
``build/views``. The text views of a release (LEF, Liberty, SDC, the
scan chain description and, from release 1.4, the spare map) are kept in
``release/views/``. The netlist, GDS
and SPEF are built, not kept: check out the release commit, run ``make
signoff`` (or ``make final views``), and compare them with
``sha256sum -c release/views/lateen_dfe.sha256`` from the project's root.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lateen_dfe.gds``
     - layout, cells as instances, SRAMs as the kit's abstracts
   * - ``lateen_dfe.lef``
     - abstract: signal pins on M4 and M5, supplies on M9, every layer
       from M1 to M9 obstructed over the whole block
   * - ``lateen_dfe.v``
     - final netlist, with scan chains
   * - ``lateen_dfe_typical.spef``
     - parasitics. The kit has one set of RC rules, which serves every
       corner.
   * - ``lateen_dfe_1229_func.sdc``, ``_1229_shift.sdc``,
       ``_1229_capture.sdc``, and the same with ``1106``
     - the three mode constraints of each grade, flattened (see Constraints,
       Flattened mode SDCs)
   * - ``lateen_dfe_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models of func mode at the 1229 grade, which serve both
       grades, each written in a session with only its own corner
   * - ``lateen_dfe_scan_chains.txt``
     - ports, length, domain and register order of each scan chain
   * - ``lateen_dfe_spares.txt``
     - every spare cell and tie cell, with its master, place, orientation
       and group (specification, Spare cells)

The slow view is at 0.63 V and 100 C, the fast at 0.77 V and 0 C and the
typical at 0.70 V and 25 C. The SRAMs have a typical view only, which all
three corners use.

The Liberty views are written once, from the func view of the build grade
(1229). We wrote them from the 1229 func view of release 1.4's layout and
compared them with release 1.4's own, whose func view equals the 1106 one
byte for byte. They differ only in the ``minimum_period`` of ``dsp_clk``,
which holds the setup uncertainty and is 2.72 ps (27.13 less 24.41 ps)
shorter at the 1229 grade in every corner. A top at the 1106 grade that
checks the minimum period must allow for that difference.

Clocks
------

.. list-table:: Clock insertion from the pin, rising edge at a 20 ps input transition, earliest / latest in ps (views)
   :header-rows: 1

   * - Clock
     - Period
     - SS
     - FF
     - TT
   * - ``dsp_clk``
     - 904.22 ps (release 1.3)
     - 30.3 / 342.7
     - 19.5 / 206.6
     - 23.8 / 255.4
   * - ``conv_clk``
     - 2,034.50 ps
     - 30.6 / 333.6
     - 19.7 / 202.3
     - 24.1 / 247.9
   * - ``mgmt_clk``
     - 4,000 ps
     - 30.2 / 274.6
     - 19.4 / 164.6
     - 23.7 / 204.4

- The functional clocks are asynchronous to each other. Each crossing is
  synchronized inside the block and bounded by the block's own
  constraints, so a top times no path between them through the block.
- The bench runs ``dsp_clk`` 500 ppm slow and fast against ``conv_clk``
  (``r1_slow``, ``r1_fast``), and the block kept one output sample per
  ``conv_clk`` cycle in both (run 028).
- Each clock passes through its own controller at the south-west corner.
  The latest figure is the balanced tree to the registers and SRAMs. It
  includes the registers behind the block clock gates, which the tree
  brings in with the free-running ones. The earliest is the controllers'
  own flops (trigger synchronizer and pulse register), which run on the pin
  through one buffer and are not part of the tree.
- The views carry these figures as ``max_clock_tree_path`` and
  ``min_clock_tree_path``. A top that balances its own registers against
  the block's ports uses the latest one. Timing through the views needs no
  latency of its own, because the port checks and output arcs already hold
  the block's tree.
- The views' figures have no driver in front of the pin. The clock check,
  which times the tree with the block's own pin driver (BUFx4) and
  derates, gives 367.4 ps for ``dsp_clk`` and 358.5 ps for ``conv_clk``
  at SS against a budget of 420 ps (run 028, clock check).
- ``scan_clk`` (100 MHz) is not in the timing views, which are made from
  func mode.

Clock gating
------------

In release 1.1, 193 block clock gates clock 9,024 of the 14,419 registers.
Each gate serves a bank of registers that load on the same condition, so
the bank sees a clock edge only when it loads. The function, ports,
schedules and latency are those of release 1.0, and every output is
bit-exact with it. The rules and the banks are given in the specification
(Lateen-DFE specification, Clock gating).

.. list-table:: Block clock gates (views, with the gate clock pins at SS from the clock check of run 028)
   :header-rows: 1

   * - Clock
     - Gates
     - Gated registers
     - Gate clock pins, SS (ps)
   * - ``dsp_clk``
     - 161
     - 7,180
     - 206.6 to 289.8
   * - ``conv_clk``
     - 17
     - 1,508
     - 222.4 to 296.6
   * - ``mgmt_clk``
     - 15
     - 336
     - 198.4 to 234.2

- In func mode the gates need nothing from the top. Each one is placed
  with its registers, and its clock pin is a sink of its domain's tree.
- A gate's clock pin stands ahead of its registers by the gate and its
  small tree, so the gate pins are held to the insertion limit but not to
  the skew limit.
- The enables are timed at the gates in every mode. The worst setup slack
  is +142.3 ps at SS and the worst hold slack +83.6 ps at FF (run 028,
  clock-gating report).

Derates in the views
--------------------

The block is signed off with 5% early and late derates on cell and net
delays, 10% on the SRAMs' own delays, and a setup uncertainty of 3% of each
period. The SDC from which the views are written holds all of them, but the
model writer applies them only in part. We rebuilt the slow view of the run
003 layout without its derate lines and compared:

.. list-table::
   :header-rows: 1

   * - Arcs in the views
     - Block derates
     - Block uncertainty
   * - setup and hold at the input ports
     - included (``conv_in_i[0]`` setup -163.3 ps, -187.3 ps without,
       measured on the run 003 layout)
     - not included
   * - minimum period of the clock pins
     - included
     - included
   * - minimum pulse width of the clock pins
     - included
     - not included
   * - clock to output (``conv_out``, ``mgmt_out``, ``mgmt_in_tready``,
       ``test_so``)
     - not included, identical without
     - not included
   * - clock insertion (``max_clock_tree_path``, ``min_clock_tree_path``)
     - not included, identical without
     - not included

A top that uses the views should therefore:

- apply its own cell and net delay derates to the block instance, as to
  any cell, so that the output arcs get their variation,
- apply no cell check derate to the block instance, whose setup and hold
  constraints already hold the block's 5% and the SRAMs' 10%,
- apply its own clock uncertainty, which the port checks do not hold.

A top that times the block flat, from its netlist, parasitics and a
flattened mode SDC, gets the derates from that SDC as design-wide settings.
It keeps one set, its own at the same 5% plus the SRAMs' 10%, and does not
read the block's lines on top of its own.

Resets
------

Each domain has its own active-low reset, ``dsp_rst_n``, ``conv_rst_n`` and
``mgmt_rst_n``. A reset asserts asynchronously and is released through the
domain's synchronizer, three stages into ``dsp_clk`` and two into the
others. Each must stay low for at least 64 ns, which is 16 cycles of
``mgmt_clk`` and covers the synchronizers, the reset pipelines and the
handshakes that must clear, so the clocks must run while a reset is held.
The domains can be reset in any order, together or alone.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``conv_rst_n``
     - Clears the half-bands and the conv sides of both FIFOs.
       ``conv_out`` is zero from the second ``conv_clk`` edge after the pin
       falls until the tx FIFO has refilled. Frames stop for lack of
       arrivals, but register writes and coefficient loads are still
       served.
   * - ``dsp_rst_n``
     - Clears the carrier paths, the engine, the scanner, the active-half
       bits and the dsp-side registers, and keeps the coefficient and power
       map contents. The tx side sends zeros, and a pending request ends
       with ``IN_RESET``. On release the management unit rewrites the
       dsp-side registers from its master copy before it serves another
       request.
   * - ``mgmt_rst_n``
     - ``mgmt_in_tready`` falls with the pin, not at a clock edge. The
       parser, the response path and the handshakes are cleared, and a
       response packet cut off by the reset is not continued. The dsp side
       keeps running. On release the management unit reads the dsp-side
       registers back before ``mgmt_in_tready`` rises, then discards input
       through the first word with ``tlast``, so the controller sends a
       one-word ``NOP`` first.

Both FIFOs restart empty after a reset of either side. The views give each
reset pin a setup arc to its domain clock, and ``test_trigger`` one to each
functional clock, taken from the block's bound of one period on the pin's
delay. A top whose source is synchronous to that clock can keep the arc.
One with an asynchronous source cuts it, since the synchronizer makes the
release safe.

Pins
----

Positions are along the edge from the south-west corner of the block
(views, LEF).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``test_si[7:0]``
     - south
     - M5
     - 2.2 to 2.9
   * - ``dsp_clk``, ``conv_clk``, ``mgmt_clk``, ``scan_clk``, the three
       resets, ``test_mode``, ``test_trigger``
     - south
     - M5
     - 23.6 to 25.7
   * - ``test_so[7:0]``
     - south
     - M5
     - 30.7 to 32.0
   * - ``test_se``
     - south
     - M5
     - 32.1
   * - ``conv_in_i[15:0]``, ``conv_in_q[15:0]``
     - east
     - M4
     - 14.9 to 48.6
   * - ``conv_out_i[15:0]``, ``conv_out_q[15:0]``
     - east
     - M4
     - 84.3 to 98.1
   * - ``mgmt_in_*``, ``mgmt_out_*``
     - north
     - M5
     - 145.8 to 156.9

Each switching port is buffered inside the block. The port budgets are
814 ps on the converter buses, 2.0 ns on the management streams and 5 ns on
the chain pins, each counted from the mean clock arrival at the domain's
registers. They are met in every mode and corner (run 028). The least hold
slack at a port is +12.0 ps at FF in func and capture, at a management
input (``mgmt_in_tdata[8]``) against its minimum input delay of 0 ps.
Inside the block the least hold slack is +8.7 ps at FF in func and capture
and +7.3 ps in shift (run 028).

Power
-----

.. list-table::
   :header-rows: 1

   * - Pin
     - Shape (views, LEF)
   * - ``VDD``
     - 13 straps on M9, north to south over the core height, 1.6 um wide
       at a 17.28 um pitch, the first at x = 8.28 um
   * - ``VSS``
     - 13 straps on M9, likewise, each 2.6 um west of a ``VDD`` strap

The top feeds the block at these straps. Inside the block M8 and M9 carry
only power, and signals stay on M2 to M7. The abstract obstructs every
layer over the whole block, so the top routes its signals around it.

The block clock gates cut the power of the cells by about a third against
release 1.0, mostly in the registers and the clock network. The SRAM figure
comes from their models and did not change.

.. list-table:: Power and current at TT on the workload (run 028)
   :header-rows: 1

   * - Group
     - Power (mW)
     - Current at 0.70 V (mA)
     - Release 1.0 (mW)
   * - clock network
     - 4.4
     - 6.3
     - 7.0
   * - registers
     - 9.1
     - 12.9
     - 17.7
   * - logic
     - 7.8
     - 11.2
     - 8.4
   * - cells
     - 21.3
     - 30.4
     - 33.1
   * - SRAMs
     - 56.7
     - 81.0
     - 56.7
   * - block
     - 78.0
     - 111.4
     - 89.8

The worst static drop inside the block stays within the budget of 3% of the
supply on each rail:

.. list-table:: Static IR drop at TT on the workload (run 028)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - ``VDD``
     - 0.93% (6.49 mV)
     - ``u_engine.g_coef[0].u_coef.u_macro``
   * - ``VSS``
     - 0.87% (6.08 mV)
     - ``u_engine.g_coef[1].u_coef.u_macro``

Test
----

Three controllers, one per functional clock, select what each domain runs
on. The domain flops form eight scan chains, stitched per domain, and the
controllers' own flops are not scanned.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - The tester holds
     - The block
   * - func
     - 0
     - 0
     - ``scan_clk`` low, ``test_si`` low
     - runs on the functional clocks. ``test_so`` carries functional data.
   * - shift
     - 1
     - 1
     - ``scan_clk`` at up to 100 MHz, the converter and management inputs
       at 0, the resets high, ``test_trigger`` low. ``test_si`` and
       ``test_so`` each get half of the scan period (5 ns budgets).
     - runs the chains on ``scan_clk``, with every block clock gate held
       open. ``conv_out`` and the management outputs follow the chains.
   * - capture
     - 1
     - 0
     - the functional clocks running at their rates, ``test_si`` low, the
       resets high
     - gives two full pulses of each functional clock per rising edge of
       ``test_trigger``. The block clock gates follow their functional
       enables.

- Every block clock gate takes ``test_se`` on its test enable, so
  ``test_se`` must be held high for the whole of shift, as before.
- Between the last shift edge and the first capture pulse the clock is
  low, so each gate takes the enable that the shifted-in state gives. A
  capture pulse then reaches a gated bank only where a functional edge
  would. The scan shift check and the capture bench pass on the final
  netlist (run 028).
- In shift the converter and the controller fabric must ignore the block's
  outputs, because ``mgmt_out_tvalid`` and ``conv_out`` toggle with the
  chain contents. The block does not time them in that mode.
- ``test_trigger`` is synchronized in each controller, and its widths are
  given in the interface notes (Ports). The capture bench holds it high for
  24 to 40 ``conv_clk`` cycles and low for at least 8 between triggers (run
  028). A pulse shorter than one ``mgmt_clk`` period can fall between two
  edges of controller M's synchronizer, so that controller gives no pulses
  while A and B give two.
- When ``test_se`` rises again the scan gates open at the next low phase of
  ``scan_clk``, so the return to shift has no glitch.
- The chain outputs carry arcs from the functional clocks in the views.
  The block does not time them in func or capture, so a top cuts them in
  functional mode. Scan timing is not in the views. A top times it from
  the flattened shift SDC or against the 5 ns budgets.

.. list-table:: Chains (views, scan chain description)
   :header-rows: 1

   * - Chains
     - Domain
     - Length
   * - 0 to 4 (``test_si[4:0]``, ``test_so[4:0]``)
     - dsp
     - 2,061, 2,061, 2,062, 2,061, 2,062
   * - 5, 6
     - conv
     - 1,494, 1,495
   * - 7
     - mgmt
     - 1,100

The register order of each chain, from ``test_si`` to ``test_so``, is given
in the views' scan chain description. Since release 1.2 that order is the
one set after the clock tree was built (specification, Scan order), not
the placement's, so a tester pattern must be generated from the released
description. Chain lengths, ports, domains and polarity did not change.

Metal-only changes
------------------

A later fix of the block can be made in metal alone, on the released
layout. Such a change keeps every cell, its place and the fill, the outline,
the pins and their order, and the power grid. Only signal wires and vias
from M1 to M7 change, so the abstract and the cell layers of the GDS stay
as released. The new netlist, SPEF, GDS and timing views replace the
released ones, and the ID register's metal revision tells the two apart
(interface notes, Registers).

The base layers hold what such a fix needs. Spare cells stand in groups
on a grid of about 23 um over the standard-cell area, 46 groups in
``lateen_dfe`` and 51 in ``lateen_dfe4``, so that every cell lies within
17 um of a group's centre (23 um along the axes). Each group holds three
scan flops (four in ``lateen_dfe4``) of the block's own type, two clock
gates, two each of NAND2, NOR2, AOI21, OAI22, XOR2 and XNOR2, three
inverters (four), a BUFx2 and a BUFx3, and a TIELO that ties every input
of the group. Their outputs are open, and the spare flops stand outside
every clock tree and scan chain. The spare map among the views gives each
cell's name, master, place and group. Each bit of ``ID[15:8]`` comes from a
TIEHI and TIELO pair beside the management unit, so a metal edit moves the
revision by joining a bit's net to the other cell of its pair.

The change is written as a patch of pin moves (specification, Metal-only
ECO):

.. code-block:: text

   # REGISTER rebuilt from the spare flop of group 7
   use spare_g7_flop0
   stands_for spare_g7_flop0 REGISTER
   connect spare_g7_flop0 CLK CLOCK_NET
   connect spare_g7_flop0 D D_NET
   connect spare_g7_flop0 QN NEW_Q_NET
   connect LOAD A NEW_Q_NET

   # the register's chain slot
   connect spare_g7_flop0 SE SE_NET
   connect spare_g7_flop0 SI SI_NET
   connect NEXT_FLOP SI NEW_Q_NET

``use`` takes a free spare, ``connect`` moves a pin to a net (a new name
makes a new net), ``disconnect`` leaves a pin open, and ``stands_for``
names the register that a spare flop replaces, whose own clock branch must
then clock it. Here ``CLOCK_NET``, ``D_NET``, ``SE_NET`` and ``SI_NET`` are
the register's own nets, ``LOAD`` stands for each functional load of its
output, and ``NEXT_FLOP`` is its successor in the scan chain. The spare flop
thus shifts in the register's place, and the chains keep their order and
length. The register keeps all its pins, so that no input floats, and its
output then drives nothing that is read. ``make metal-eco ECO_PATCH=P``
applies the patch to the released final DEF, whose SHA-256 must be the one
in the block's release digest file, and writes the new layout, its files
and its scan chain list into ``build/eco/NAME``. A fix is signed off by a
configuration of its own that names that layout and the netlist of the
fixed RTL, as release 1.4.1 did. ``make eco-link-hold ECO_PATCH=P`` times
hold at FF in shift into every chain link that the patch inserts.

Die revisions
~~~~~~~~~~~~~

``ID[15:8]`` counts base-layer and metal changes together (interface notes,
Registers):

.. list-table::
   :header-rows: 1

   * - ``ID[15:8]``
     - Base layers
     - Metal
     - ``REQUEST_ERROR`` in ``STATUS[3]``
   * - 0
     - release 1.4
     - release 1.4
     - no, bit 3 reads 0
   * - 1
     - release 1.4
     - release 1.4.1, a metal fix
     - yes
   * - 2
     - release 1.5
     - release 1.5
     - yes
   * - 3
     - release 1.6
     - release 1.6
     - yes
   * - 4
     - release 1.6
     - the next metal fix
     - yes

``REQUEST_ERROR`` exists from revision 1, so software that relies on
``STATUS[3]`` must first read a revision of at least 1.

Release 1.4.1 added ``REQUEST_ERROR`` in metal alone on the layouts of
release 1.4. Its hand-off stands at its own commit (``04f5b6e``): the
functional fix, its configurations and its views in ``release/eco/views/``
(``release/lateen_dfe4/eco/views/``) are kept there and no longer on main.
A top takes all its 1.4.1 views from that commit. The fix stitched each
spare flop that it took into the ``mgmt`` chain, so tester patterns for
1.4.1 must be generated from its own scan chain description. Release 1.5
has the bit in its RTL, and its layout is a new one at revision 2.

Known limitations
-----------------

- The SRAMs have a typical view only, so the paths through them, their
  power and the IR drop are estimates (run 028).
- The timing views leave the block's derates out of the output and
  insertion arcs (views, Derates in the views).
- The views have no arc from ``mgmt_rst_n`` to ``mgmt_in_tready``. Inside
  the block that path is bounded at one ``mgmt_clk`` period in func and
  capture (views).
- The timing views hold func mode only, and the chain outputs keep arcs
  that the block does not time (views, Test).
- The timing views are written at the 1229 grade and serve both, so their
  ``dsp_clk`` minimum period holds the 1229 grade's setup uncertainty
  (views).
- The abstract obstructs M1 to M9 over the whole block, although M8 and M9
  carry only the block's power (views).
- After a dsp reset the engine clears its delay lines for 64 cycles while
  the rx FIFO fills. At most 7 of its 8 words fill before the first read
  with ``dsp_clk`` 500 ppm slow, so the margin is one word. Bench run
  ``r1_slow`` releases the reset at 32 phases across one write period and
  sees no sample lost (run 017).
- A coefficient load takes up to 70 ``dsp_clk`` cycles when frames start 33
  to 35 cycles apart. With the conv domain held in reset the bench saw
  loads answered in 914 ns (run 028).
- Two mutants survive (run 017). One sits in a saturation branch that
  cannot be reached. The other changes the overflow event only when the rx
  FIFO is exactly full, which the specification's clock limits never let
  happen, so ``RX_OVERFLOW`` in that case is not checked by the bench.

Four-carrier block
------------------

``lateen_dfe4`` is the same design at four carriers, handed over as a hard
block of its own (specification, Four-carrier block). Its top module has the
ports of ``lateen_dfe`` by the same names, widths and directions, and holds
one instance, ``u_dfe``, of ``lateen_dfe`` with ``NUM_CARRIERS`` = 4. The
clocks, modes, resets, port budgets, drivers and loads above hold for it
unchanged, and its views are written and used as those of ``lateen_dfe``,
derates included. This section gives what differs.

Every figure in this section comes from release 1.3's layout of the block
(final DEF ``d2d6ef11db21``, run 029), and has not been read again on
later layouts. Each one names its source: *views* for the files that
``make release-views BLOCK=lateen_dfe4`` wrote from that layout, *reports*
for those of ``make release-reports BLOCK=lateen_dfe4`` (the sign-off
excerpts from run 029, which stand at release 1.3's commit ``0e909b5``),
or a run. The figures of ``lateen_dfe`` beside them are release 1.3's too.
The figures of release 1.5's layouts stand in the README and in the
release notes of 1.5, and its reports in ``release/lateen_dfe4/reports``
(``signoff_lateen_dfe4.txt``).

Views of the four-carrier block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are named after the top module and built by the same targets
with ``BLOCK=lateen_dfe4``, from the layout in ``build/lateen_dfe4/flow``:

.. list-table::
   :header-rows: 1

   * - Files
     - Kept in
   * - ``lateen_dfe4.lef``, ``lateen_dfe4_slow.lib``, ``_fast.lib``,
       ``_typical.lib``, ``lateen_dfe4_func.sdc``, ``_shift.sdc``,
       ``_capture.sdc``, ``lateen_dfe4_scan_chains.txt``
     - ``release/lateen_dfe4/views/``
   * - ``lateen_dfe4.sha256``, the digests of the GDS, netlist, SPEF and
       final DEF
     - ``release/lateen_dfe4/views/``
   * - ``lateen_dfe4.gds`` (and ``.gds.gz``), ``lateen_dfe4.v``,
       ``lateen_dfe4_typical.spef``
     - built in ``build/lateen_dfe4/views/``, never kept
   * - ``timing.txt``, ``closing.txt``, ``clock.txt``,
       ``signoff_lateen_dfe4.txt``
     - ``release/lateen_dfe4/reports/``

The Liberty libraries are ``lateen_dfe4_slow``, ``_fast`` and ``_typical``,
each with the one cell ``lateen_dfe4``. Every instance name inside the block
starts with ``u_dfe.``, in the flattened SDCs' reference registers, the scan
chain description, the netlist, the SPEF and the reports. A top's scripts or
waivers written against ``lateen_dfe``'s names need that prefix.

The views were read back against ``lateen_dfe4.v`` when sign-off built
them, with every driver that has loads annotated from the SPEF and each
mode's SDC read without a warning, and the flattened SDCs keep every
exception of their sources (run 029, ``make views-check`` and ``make
sdc-exceptions``). Read back from the kept files, the LEF and the Liberty
have 160 pins each, and the clock to ``mgmt_out_tvalid`` takes 459.9,
325.9 and 250.8 ps in the slow, typical and fast view (views, the abstract
read-back of ``make views-check``). Sign-off rebuilt the layout and its
views and found the kept views and digests in agreement with them (run
029, rebuilt).

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lateen_dfe``
     - ``lateen_dfe4``
     - Source
   * - Outline
     - 232.74 x 118.53 um
     - 251.64 x 127.98 um
     - views, LEF
   * - ``VDD`` / ``VSS`` straps on M9
     - 13 / 13
     - 14 / 15
     - views, LEF
   * - Latest ``dsp_clk`` / ``conv_clk`` insertion at SS with the pin
       driver, limit 420 ps
     - 367.4 / 358.5 ps
     - 388.0 / 381.8 ps
     - reports, ``clock.txt``
   * - ``dsp_clk`` / ``conv_clk`` skew at SS, limit 80 ps
     - 64.9 / 17.1 ps
     - 57.6 / 18.3 ps
     - reports, ``clock.txt``
   * - Block clock gates on ``dsp_clk`` / ``conv_clk`` / ``mgmt_clk``
     - 161 / 17 / 15
     - 200 / 17 / 19
     - reports, ``clock.txt``
   * - Gate clock pins at SS on ``dsp_clk``
     - 206.6 to 289.8 ps
     - 222.7 to 314.3 ps
     - reports, ``clock.txt``
   * - Clock-gating slack, setup at SS / hold at FF
     - +142.3 / +83.6 ps
     - +126.9 / +71.8 ps
     - ``make gating-slack`` (runs 028 and 029)
   * - Setup WNS at SS, every mode
     - +36.5 ps
     - +23.7 ps
     - reports, ``signoff.txt``
   * - Worst hold at FF in func and capture / in shift
     - +8.7 / +7.3 ps
     - +8.1 / +6.4 ps
     - reports, ``signoff.txt``
   * - Power on the workload at TT, cells / SRAMs / block
     - 21.3 / 56.7 / 78.0 mW
     - 26.4 / 64.8 / 91.2 mW
     - reports, ``signoff.txt``
   * - Current at 0.70 V, block
     - 111.4 mA
     - 130.3 mA
     - reports, ``signoff.txt``
   * - Static drop ``VDD`` / ``VSS``, limit 3%
     - 0.93% / 0.87%
     - 0.96% (6.7 mV) / 0.85% (5.93 mV)
     - reports, ``signoff.txt``
   * - Scan flops, dsp chains
     - 14,396, 2,061 or 2,062 each
     - 17,289, 2,622 each
     - views, scan chain description

The ``VDD`` straps stand as in ``lateen_dfe``, 1.6 um wide at a 17.28 um
pitch from x = 8.28 um. Each ``VSS`` strap is 2.6 um west of a ``VDD``
strap, and one more stands at x = 247.6 um near the east edge. The worst
drop is at the first coefficient SRAM on ``VDD``
(``u_dfe.u_engine.g_coef[0].u_coef.u_macro``) and at the first delay line
on ``VSS`` (``u_dfe.u_engine.u_dline0.u_macro``).

Pins of the four-carrier block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins stand on the same edges and layers as in ``lateen_dfe``. Positions
are along the edge from the south-west corner (views, LEF).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``test_si[7:0]``
     - south
     - M5
     - 2.2 to 2.9
   * - ``dsp_clk``, ``conv_clk``, ``mgmt_clk``, ``scan_clk``, the three
       resets, ``test_mode``, ``test_trigger``
     - south
     - M5
     - 23.7 to 25.7
   * - ``test_so[7:0]``, ``test_se``
     - south
     - M5
     - 30.9 to 32.1
   * - ``conv_in_i[15:0]``, ``conv_in_q[15:0]``
     - east
     - M4
     - 8.3 to 45.1
   * - ``conv_out_i[15:0]``, ``conv_out_q[15:0]``
     - east
     - M4
     - 88.9 to 103.8
   * - ``mgmt_in_*``, ``mgmt_out_*``
     - north
     - M5
     - 163.6 to 173.9

The management pins lie about 18 um further east than in ``lateen_dfe``,
over the management unit, which the wider engine pushes east. The flow
places them within 60% to 83% of the core width (the block's own floorplan
settings), so their exact positions can move when the block is laid out
again.

Clocks of the four-carrier block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clock insertion from the pin, rising edge at a 20 ps input transition, earliest / latest in ps (views)
   :header-rows: 1

   * - Clock
     - SS
     - FF
     - TT
   * - ``dsp_clk``
     - 31.0 / 361.8
     - 19.9 / 218.1
     - 24.3 / 268.6
   * - ``conv_clk``
     - 30.4 / 356.4
     - 19.6 / 219.6
     - 23.9 / 269.0
   * - ``mgmt_clk``
     - 29.9 / 290.4
     - 19.3 / 174.5
     - 23.5 / 215.3

The latest figures are 10 to 23 ps later than in ``lateen_dfe``, because the
``dsp_clk`` tree reaches 13,120 register and SRAM clock pins and the larger
outline lengthens every tree. The earliest are the controllers' own flops,
as before. With the pin driver the ``dsp_clk`` tree leaves 32.0 ps of the
420 ps insertion limit and 22.4 ps of the 80 ps skew limit at SS (What
differs).

Test of the four-carrier block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modes, the tester's settings and the 5 ns chain budgets are those of
``lateen_dfe``. The chains keep their ports and domains:

.. list-table:: Chains (views, scan chain description)
   :header-rows: 1

   * - Chains
     - Domain
     - Length
     - Inverting
   * - 0 to 4 (``test_si[4:0]``, ``test_so[4:0]``)
     - dsp
     - 2,622 each
     - none
   * - 5, 6
     - conv
     - 1,494, 1,495
     - 6
   * - 7
     - mgmt
     - 1,190
     - none

Register order and polarity change with every layout, so tester patterns
must be generated from the released description.

The chain inputs count their minimum input delay of 0 ps from the mean
``scan_clk`` arrival at the registers, as in ``lateen_dfe``. The worst hold
of the block, +6.4 ps at FF in shift, is at a chain input, from
``test_si[1]`` to a register of the first coefficient lane
(``u_dfe.u_engine.g_coef[0].u_lane.g_part[0].preadd[11]``), where the
router's timer gives +4.9 ps. In func and capture the worst, +8.1 ps at FF,
is on the write data inputs of the first coefficient SRAM
(``u_dfe.u_engine.g_coef[0].u_coef.u_macro``, least at ``wd_in[0]``), where
the router's timer gives +10.8 ps (run 029, and reports, ``signoff.txt``
and ``closing.txt``).

Limitations of the four-carrier block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The limitations of ``lateen_dfe`` hold for it as well (Known
  limitations). With the conv domain held in reset, coefficient loads were
  again answered in 914 ns (run 029).
- The hold slack at FF is thin at the chain input ``test_si[1]``, +6.4 ps
  in shift, and on the write data inputs of the first coefficient SRAM,
  +8.1 ps. The global routes lose up to 14.6 ps at one of those SRAM inputs
  (``wd_in[31]``), 0.2 ps more than the route repair's margin of 14.4 ps
  (run 029, hold loss).
- Six mutants survive at four carriers, each for a reason that no bench run
  within the specification can change (run 022).
