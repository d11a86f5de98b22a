Constraints
===========

``lateen_dfe`` is timed in three modes, ``func``, ``shift`` and ``capture``,
at the slow, fast and typical corners, and at two speed grades of
``dsp_clk``. Each mode has its own SDC file in ``constraints/``, and the
layout flow has a fourth, ``flow.sdc``, which times all three modes at once.
The mode files hold only what sets the mode apart. The rest is kept in files
arranged by clock and by interface, which the mode files source. A grade
file sets the ``dsp_clk`` period and its setup uncertainty, and nothing else
changes between the grades.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Sourced by
   * - ``grade_1229.sdc``, ``grade_1106.sdc``
     - ``dsp_clk`` period and setup uncertainty of one speed grade
     - read ahead of a mode file, or by ``clocks.sdc`` (see Speed grades)
   * - ``clocks.sdc``
     - ``dsp_clk``, ``conv_clk`` and ``mgmt_clk``
     - all modes, flow
   * - ``scan_clock.sdc``
     - ``scan_clk``
     - shift, capture, flow
   * - ``common.sdc``
     - port drivers and loads, on-chip variation, reset and trigger bounds,
       clock crossings
     - all modes, flow
   * - ``functional_ports.sdc``
     - converter and management port budgets
     - func, capture, flow
   * - ``test_ports.sdc``
     - chain input and output budgets
     - shift, flow
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the mode's case analysis and its chain or data outputs
     - sign-off, one mode each
   * - ``flow.sdc``
     - test controls left free, clock selection
     - synthesis and the layout stages

A mode file sets its case analysis first and then sources the others.
The port budgets are counted from the mean clock arrival at the domain's
registers. The sign-off command's SDC procedure ``at_mean_arrival``
resolves that to one reference register once the clock tree is built.

Each clock carries a setup uncertainty of 3% of its period and 8 ps for
hold. Cell and net delays are derated by 5% early and late. The SRAMs have
a typical view only, so their own delays are derated by 10%.

Speed grades
------------

``lateen_dfe`` is closed at the faster grade and signed off at both, on one
layout. ``lateen_dfe4`` has the slower grade only. ``conv_clk``,
``mgmt_clk`` and ``scan_clk`` are the same at both grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``dsp_clk``
     - Period
     - Setup uncertainty
     - Cycles per carrier output
   * - 1229
     - 1,228.80 MHz
     - 813.80 ps
     - 24.41 ps
     - 40
   * - 1106
     - 1,105.92 MHz
     - 904.22 ps
     - 27.13 ps
     - 36

The bounds that follow the ``dsp_clk`` period (the ``dsp_rst_n`` and
``test_trigger`` delays and the crossings to and from ``dsp_clk``) take it
from the grade file as well.

``clocks.sdc`` reads a grade file only when none has been read before it, so
every session gets its grade in one of three ways:

- Each sign-off configuration lists its grade file ahead of every mode file:
  ``grade_1229.sdc`` in ``signoff/lateen_dfe_1229.toml``, ``grade_1106.sdc``
  in ``signoff/lateen_dfe.toml`` and ``signoff/lateen_dfe4.toml``. The SDC
  views of ``lateen_dfe`` are read the same way, once for each grade (see
  Flattened mode SDCs).
- Any other session (synthesis, the layout stages, the project's own checks
  and the views of ``lateen_dfe4``) reads ``grade_$DSP_GRADE.sdc``. Make
  exports ``DSP_GRADE`` from the block's ``flow/BLOCK/block.mk``, 1229 for
  ``lateen_dfe`` and 1106 for ``lateen_dfe4``, and it can be given on the
  command line to run a check at the other grade (``make gating-slack
  DSP_GRADE=1106``).
- A session with neither gets grade 1229.

The sign-off bench runs at the period of its design description's first
clock, ``dsp_clk``: 0.8138 ns in ``designs/lateen_dfe_1229.json`` and
0.90422 ns in ``design.json`` and ``designs/lateen_dfe4.json``.

Exceptions
----------

The files hold 33 exception statements: 18 in ``common.sdc``, 5 each in
``func.sdc`` and ``shift.sdc``, 4 in ``capture.sdc`` and 1 in
``flow.sdc``. The other files hold none, and the sign-off command's SDC
file that the modes source defines procedures only. No mode has a
multicycle path, minimum delay, disabled arc, clock sense or ideal network.

In the table, *crossing* names an entry of the sign-off configuration that
the sign-off crossing check judges. An entry is named by its scheme and the
first signal it lists, as the check reports it, so the Gray pointer entry
appears as ``u_rx_fifo.wr_gray`` for both FIFOs. The bench runs are those
of the sign-off bench. Runs 003 and 004 passed the sign-off and own checks
named here, and CI runs the equivalence of the placed netlist.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 27 27

   * - Mode
     - Objects
     - Exception
     - Reason
     - Shown safe by
   * - func
     - ``test_mode``, ``test_se``
     - case analysis 0
     - functional operation
     - mode definition (Lateen-DFE specification, Clock controllers and
       test)
   * - shift
     - ``test_mode``, ``test_se``
     - case analysis 1
     - only the scan gates are open, so the domain registers run on
       ``scan_clk``
     - mode definition
   * - capture
     - ``test_mode`` 1, ``test_se`` 0
     - case analysis
     - scan gates closed, two functional pulses per trigger
     - mode definition. With ``test_se`` low no timing path starts or ends
       on ``scan_clk``, so it needs no exception.
   * - func
     - ``scan_clk``
     - case analysis 0
     - the tester holds it low outside test, and ``test_mode`` low closes
       the scan gates
     - controller bench (``make controller-sim``), which runs ``scan_clk``
       through functional mode and counts one pulse per functional period,
       on the synthesized and the three routed controllers
   * - func, capture
     - ``test_si[7:0]``
     - case analysis 0
     - chain inputs are read only while ``test_se`` is high
     - equivalence of the placed netlist with the RTL, which has no chain
       inputs, with ``test_se`` held low (``make equiv-placed``)
   * - shift
     - ``conv_in_i``, ``conv_in_q``, ``mgmt_in_tdata``, ``mgmt_in_tvalid``,
       ``mgmt_in_tlast``, ``mgmt_out_tready``
     - case analysis 0
     - idle while the chains shift. ``test_se`` selects the chain input at
       each scan flop and opens the functional clock gates, so these inputs
       reach nothing that shift uses.
     - mode definition. The scan shift check (``make scan-sim``) holds
       them at 0 and passes on all 8 chains of the routed netlist.
   * - func
     - ``test_so[7:0]``
     - false path to, after a zero output delay on each chain's own domain
       clock
     - the chain outputs follow functional data and are read only in shift
     - mode definition. The same outputs are timed in shift against
       ``scan_clk`` with the 5 ns budget.
   * - capture
     - ``test_so[7:0]``
     - false path to, as in func
     - the chains are unloaded in the next shift, not in the capture cycles
     - mode definition, and shift timing as above
   * - shift
     - ``conv_out_i``, ``conv_out_q``, ``mgmt_in_tready``,
       ``mgmt_out_tdata``, ``mgmt_out_tvalid``, ``mgmt_out_tlast``
     - false path to, after a zero output delay on ``scan_clk``
     - the outputs follow the chains while they shift
     - mode definition. The top must ignore them in shift (Integration
       notes, Test).
   * - all modes, flow
     - ``dsp_rst_n``, ``conv_rst_n``, ``mgmt_rst_n``
     - maximum delay from, one period of the domain clock (the grade's
       ``dsp_clk`` period, 2,034.50 and 4,000 ps), clock latency ignored
     - each reset asserts asynchronously and is released through its
       domain's synchronizer, so only the pin's delay is bounded. The
       ``mgmt_rst_n`` bound also covers the clear path to
       ``mgmt_in_tready``.
     - crossing ``reset`` (the three pins to ``u_rst_*.stage``), bench run
       ``resets``
   * - all modes, flow
     - ``dsp_rst_n``, ``conv_rst_n``, ``mgmt_rst_n``
     - false path from, hold only
     - removal is met by the synchronizer, which releases on its own clock
     - crossing ``reset``
   * - all modes, flow
     - ``test_trigger``
     - maximum delay from, one ``dsp_clk`` period, clock latency ignored
     - the trigger is asynchronous to the functional clocks and is
       synchronized in each controller
     - crossing ``synchroniser`` ``test_trigger`` (to
       ``u_ctrl_*.u_trigger_sync.stage``), controller bench, bench run
       ``capture``
   * - all modes, flow
     - ``test_trigger``
     - false path from, hold only
     - as above
     - as above
   * - all modes, flow
     - ``conv_clk`` to ``dsp_clk``
     - maximum delay of one ``dsp_clk`` period, clock latency ignored, and
       false path for hold
     - rx FIFO write pointer and words, tx FIFO read pointer and the conv
       reset state into the dsp domain, bounded by the faster period
     - crossings ``synchroniser`` (``u_rx_fifo.wr_gray``,
       ``u_rst_dsp.stage``) and ``qualified`` (``u_rx_fifo.g_gated``, the FIFO words)
   * - all modes, flow
     - ``dsp_clk`` to ``conv_clk``
     - maximum delay of one ``dsp_clk`` period, clock latency ignored, and
       false path for hold
     - tx FIFO write pointer and words, rx FIFO read pointer and the dsp
       reset state into the converter domain
     - crossings ``synchroniser`` (``u_rx_fifo.wr_gray``,
       ``u_rst_dsp.stage``) and ``qualified`` (``u_rx_fifo.g_gated``, the FIFO words)
   * - all modes, flow
     - ``mgmt_clk`` to ``dsp_clk``
     - maximum delay of one ``dsp_clk`` period, clock latency ignored, and
       false path for hold
     - management requests with held fields
     - crossings ``synchroniser`` (``u_mgmt.req_toggle``,
       ``u_rst_dsp.stage``) and ``qualified`` (``u_mgmt.req_op``)
   * - all modes, flow
     - ``dsp_clk`` to ``mgmt_clk``
     - maximum delay of one ``dsp_clk`` period, clock latency ignored, and
       false path for hold
     - acknowledges, events and read data back to the management unit
     - crossings ``synchroniser`` (``u_mgmt.req_toggle``,
       ``u_rst_dsp.stage``) and ``qualified`` (``u_dsp_regs.ack_status``)
   * - all modes, flow
     - ``conv_clk`` to ``mgmt_clk``
     - maximum delay 2,034.50 ps, clock latency ignored, and false path
       for hold
     - converter status toggles (rx overflow, tx underflow) and the conv
       reset state to the management unit
     - crossing ``synchroniser`` (``u_mgmt.req_toggle``,
       ``u_rst_dsp.stage``)
   * - flow only
     - ``scan_clk`` against ``dsp_clk``, ``conv_clk``, ``mgmt_clk``
     - physically exclusive clock groups
     - each controller passes either ``scan_clk`` or its functional clock,
       never both
     - mode definition, controller bench
   * - not in flow
     - the case analysis and the chain or data output false paths above
     - left out
     - ``test_mode`` and ``test_se`` get a 5 ns budget on ``scan_clk`` in
       their place, so the layout times and repairs all modes at once
     - the flow times a superset of the three modes. The only term it adds
       is the clock groups.

No path runs from ``mgmt_clk`` to ``conv_clk``, so that pair has no bound.
A new path there would be timed as synchronous and show up at sign-off.

Flattened mode SDCs
-------------------

``make views`` reads each mode on the extracted layout and writes it back
flat, with the port budgets' reference registers resolved. For
``lateen_dfe`` every mode is written once for each grade in ``VIEW_GRADES``
of its ``block.mk``, with the grade file read ahead of the mode file, as
``lateen_dfe_1229_func.sdc`` or ``lateen_dfe_1106_func.sdc``. The views of
``lateen_dfe4`` keep the mode names (``lateen_dfe4_func.sdc``) and take the
grade from ``DSP_GRADE``. The read-back of the views fails on an SDC view
whose ``dsp_clk`` period is not its grade's.

The writer joins exceptions that share a value (``dsp_rst_n`` and
``test_trigger``, the hold false paths of one clock) and repeats the SRAM
derates once per corner, so the files do not read line for line like the
sources.
``scripts/sdc_exceptions.py`` expands both into single terms (one check,
start and end object each) and fails on any term that is missing or added:

.. code-block:: text

   python3 scripts/sdc_exceptions.py --top lateen_dfe --views build/views --netlist build/views/lateen_dfe.v \
     --grade 1229 --graded

``make sdc-exceptions`` runs it for every grade of the block. It also lists
what ``flow.sdc`` adds to or leaves out of the modes. A command that it does
not know fails it, so a new kind of constraint must be judged before the
comparison passes. On the views of run 005 it passed all three modes, with
45 (func), 221 (shift) and 44 (capture) exception terms and 32 derate terms
each. Views written from release 1.4's layout at both grades gave the same
counts.
