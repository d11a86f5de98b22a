Run 010: clock tree through gates, trial netlist
================================================

Before the gated RTL existed we wanted to know how the tree builder treats
clock gates. We synthesized the release 1.0 RTL with the synthesis tool's
own gating turned on (one extra line before synthesis,
``set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8``, in a scratch copy
of ``tools/synth.tcl``), which put 814 gates on the block's enables. That
netlist only served this trial and was not kept: 61,979 cells against
71,849, area 13,913 against 14,692 um2. It was placed with the flow as it
stood and taken through the clock tree stage at 4 threads.

With every gated net in one call of the tree builder, each gate's clock
pin was taken for a plain sink and balanced with the registers. The gated
registers then came after the free ones by the gate and its small tree.
Clock pin arrivals after the tree, estimated from placement, slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Gates
     - Registers, one call
     - Registers, two calls
   * - ``dsp_clk``
     - 620
     - 318.0 to 477.7 ps (159.7)
     - 389.5 to 414.7 ps (25.2)
   * - ``conv_clk``
     - 167
     - 359.4 to 450.7 ps (91.3)
     - 389.7 to 408.8 ps (19.1)
   * - ``mgmt_clk``
     - 27
     - 307.1 to 382.8 ps (75.7)
     - 322.7 to 335.2 ps (12.5)

The fix is to build the small trees behind the gates in a first call, and
the main trees in a second. The second call then counts the delay behind
each gate, and the gated registers land with the free ones. The gate clock
pins stood 65 ps ahead of their registers (``dsp_clk`` gate median 334.7 ps
against 401.4 ps), so skew taken over gate pins and registers together
would be far over 80 ps. This is review finding G4, and the clock check now
takes skew over register and SRAM pins and holds gate pins to the
insertion limit.

The insertion of ``dsp_clk`` reached 414.7 ps in the estimate, close to
the 420 ps limit, because the gate and its small tree sit below the main
tree's last level. Release 1.0 had 102.9 ps of margin on ``dsp_clk`` and
85.9 ps on ``conv_clk`` after routing. The gated layout has to be watched
for insertion first.

Not checked in this trial: timing repair, routing, and the SRAM clock
advance, since the stage was stopped after the tree.
