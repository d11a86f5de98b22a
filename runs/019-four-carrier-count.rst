Run 019: four-carrier netlist, count and outline
================================================

``lateen_dfe4`` was synthesized with release 1.2's settings (SS libraries,
LVT, RVT and SLVT, registers kept by name and polarity) at commit
``e00c5fd``: ``make synth BLOCK=lateen_dfe4``. The same command at three
carriers gave the released netlist again, byte for byte (``2e3cb316``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Block clock gates
     - SRAMs
     - Area (um2)
     - Worst slack, report_checks (ps)
   * - ``lateen_dfe``, release 1.2
     - 64,668
     - 14,419
     - 193
     - 6
     - 13,975.6
     - -148.0
   * - ``lateen_dfe4``
     - 78,494
     - 17,312
     - 236
     - 7
     - 16,379.9
     - -126.2

Cells count kit cells without the SRAMs. The fourth carrier costs 13,826
cells, 2,893 of them registers, against the plan's estimate of about
13,000. Run 001 saw 15,110 between three and four carriers before the
clock gating took out the hold multiplexers of the gated banks. By class
(``scripts/cell_classes.py`` on the two netlists)::

   class                      before    after   change
   flip-flops                  14419    17312    +2893
   clock gates                   199      242      +43
   buffers                        82      101      +19
   inverters                   12622    15177    +2555
   adders and majority          5716     7085    +1369
   AND, OR, NAND, NOR          12916    15375    +2459
   XOR, XNOR                    2293     2915     +622
   AO, OA, AOI, OAI            16419    20285    +3866
   tie cells                       2        2       +0
   SRAMs                           6        7       +1
   all                         64674    78501   +13827

The clock gates include the six of the three controllers. Nothing was
padded or cut. The size limit is 1.5 times 100,000 cells.

The worst path before placement is the tracking loop's error product of
carrier 0 (``u_dfe.g_carrier[0].u_path.u_tracking``), as at three carriers.
It is timed with ideal clocks and wires by fan-out, and placement takes
it to +31.5 ps (run 020).

Outline
-------

The floorplan stage sizes the core from the netlist it reads
(``make floorplan BLOCK=lateen_dfe4``, ``1_floorplan.log``)::

   floorplan: cells 11625.2 um2, macros 4867.8 um2, core 247.32 x 123.66 um, utilization 0.539

16,493.0 um2 at 54% is 30,542.6 um2 of core. With the height half the
width, rounded up to the 0.27 um row and the 0.054 um site, the core is
247.32 x 123.66 um (30,583.6 um2, 53.9%). The ring of 2.16 um gives a die
of 251.64 x 127.98 um, 32,204.9 um2, against 232.74 x 118.53 um
(27,586.7 um2) at three carriers. The floorplan check holds the floorplan
to 54% within 2 points and to the 2:1 outline.
