Lateen-DFE release 1.4.1
========================

Release 1.4.1 is commit ``04f5b6e``. It makes a change of function in
metal alone, on the base layers of release 1.4, in both blocks. ``STATUS[3]`` becomes
``REQUEST_ERROR``, RW1C: it is set when a response header goes out with
``BAD_REQUEST`` or ``BAD_ADDRESS``, and ``ID[15:8]`` reads 1 (interface
notes, Registers). Every cell of release 1.4 keeps its master and place,
and the fill stays; only wires and vias differ. The RTL, model, bench and
flow scripts of release 1.4 are unchanged, so make rebuilds its layouts
byte for byte before the edit.

How it was built
----------------

- ``eco/rtl.diff`` adds the bit and its event register beside
  ``REFUSED_SEEN``'s, both on the ungated ``mgmt_clk`` branch with the
  enable and the synchronous reset in the D logic, and sets the revision
  default to 1. ``eco/model.diff`` and ``eco/bench.diff`` carry the model
  and the new bench test ``request_error``, which runs after the review
  test in one run (``review_request_error``), since sign-off takes at most
  twelve bench runs. make applies all three to copies (``make eco-src``)
  and synthesizes the revision-1 netlist from the copy (``make
  eco-synth``). ``make eco-bench-bad`` shows the test failing on two broken
  copies of the fix.
- ``scripts/eco_compare.py`` found the registers whose next state differs
  (the two new registers) and cut their cones at the layout's nets. The
  read word's bit 3 and the revision bit differ only behind deep decodes,
  which random patterns miss, so each net that a patch reads was proved
  equal to its revision-1 counterpart (``scripts/eco_cec.py --pair``).
- ``eco/lateen_dfe.patch`` and ``eco/lateen_dfe4.patch`` hold the edits,
  each commented. New patch lines let a spare flop build a register that
  exists only at revision 1 (``clock_as``, ``builds``) and let a chain grow
  by listed insertions (``chain_insert``), each between two flops of the
  spare's leaf net (specification, Functional fix in metal).
- ``make eco-layout`` rebuilds the 1.4 layout, checks its final DEF
  against the release digest, and runs the stage with the block's patch.
  The ECO netlists were proved equal to the revision-1 netlists register by
  register (``make eco-cec``).

The edits
---------

Both patches have the same shape: the revision's tie pair, the event
decode and its register, the ``STATUS[3]`` register with its set, clear
and reset, and bit 3 of the read word, which gains the status bit where
the ``STATUS`` select of bit 2 is active. The event decode needs four
NAND2 cells and a group holds two, so two OAI22 cells of the same group,
each pair of inputs on one net, stand in for the others. No hold repair
was needed.

.. list-table::
   :header-rows: 1

   * - Item
     - ``lateen_dfe``
     - ``lateen_dfe4``
   * - Pin moves (connect, disconnect)
     - 62 (61, 1)
     - 61 (60, 1)
   * - Spares taken, by group
     - 17: group 43 (9), group 42 (8)
     - 16: group 47 (13), group 38 (3)
   * - Spares by kind
     - 2 flops, 3 NAND2, 3 NOR2, 2 AOI21, 2 OAI22, 1 XNOR2, 4 inverters
     - 2 flops, 2 NAND2, 4 NOR2, 2 AOI21, 2 OAI22, 1 XNOR2, 3 inverters
   * - Distance along the axes to the nearest released cell joined
     - 3.9 to 16.2 um (flops 3.9 and 7.0 um)
     - 2.1 to 23.8 um (flops 2.1 and 7.1 um)
   * - Nets new, reconnected, removed
     - 17, 22, 1
     - 16, 22, 1
   * - Wire on those nets
     - 347.3 to 571.5 um
     - 390.9 to 644.4 um
   * - Layers of the new wires
     - M1 to M6
     - M1 to M7
   * - Spare flops, their clock and their place in chain 7
     - ``request_error_pulse`` on ``refused_pulse``'s leaf after
       ``buffer[504]``, ``status_bits[3]`` on ``status_bits[2]``'s leaf
       after ``operand[10]``
     - ``request_error_pulse`` on ``refused_pulse``'s leaf after
       ``out_tdata[0]``, ``status_bits[3]`` on ``status_bits[2]``'s leaf
       after ``req_data[18]``

The distances come from ``make eco-summary`` (``release/eco/reports`` and
``release/lateen_dfe4/eco/reports``, beside the sign-off excerpts of runs
038 and 039). Cells wired only to other spares are
left out of the range. The read-word cells of ``lateen_dfe4`` come from
group 38, 18 to 24 um away, because group 47 had no NOR2 left.

The stage routes every touched net again in full. Where a patch adds a
load to a large net, that net's whole route changes: the two
``mgmt_clk`` leaf nets of each block, the management reset buffers
(``net2125`` and ``net2129`` of ``lateen_dfe``, ``net2785`` and ``net2786``
of ``lateen_dfe4``, 38 to 41 loads each) and the scan enable nets.

Figures
-------

Runs 036 and 037 signed off both ECO layouts on main and recorded their
figures, and runs 038 and 039 rebuilt the release from a clean checkout
and signed off both configurations of each block with the release bars.
The clock figures come from ``make eco-checks`` in the clean checkout,
the gating slack from ``make gating-slack`` on the ECO layouts built on
main, which have the same digests.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or target
     - ``lateen_dfe`` 1.4 (run 032)
     - ``lateen_dfe`` 1.4.1 (runs 036, 038)
     - ``lateen_dfe4`` 1.4 (run 033)
     - ``lateen_dfe4`` 1.4.1 (runs 037, 039)
   * - ``ID``
     -
     - ``0x4C440003``
     - ``0x4C440103``
     - ``0x4C440004``
     - ``0x4C440104``
   * - Synthesized cells / registers
     -
     - 63,191 / 14,419
     - 63,234 / 14,421
     - 78,617 / 17,312
     - 78,792 / 17,314
   * - Placed cells, cell area
     - no cell added or moved
     - 71,390, 11,548.5 um2
     - 71,390, 11,548.5 um2
     - 88,529, 14,139.3 um2
     - 88,529, 14,139.3 um2
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - base layers, ports, pins, pin order, outline kept
     -
     - 0, 1, 0, 0; 39 (0 changes in every kept kind)
     -
     - 0, 1, 0, 0; 38 (0 changes in every kept kind)
   * - Setup WNS at SS, every mode (TNS)
     - ≥ 0
     - +28.4 ps (0)
     - +28.4 ps (0)
     - +16.8 ps (0)
     - +16.8 ps (0)
   * - Hold WNS at SS / FF, every mode
     - ≥ 0
     - +34.3 / +11.1 ps
     - +34.3 / +11.1 ps
     - +35.3 / +9.4 ps
     - +35.3 / +9.4 ps
   * - Worst setup at SS of the ECO's own endpoints
     - ≥ 0
     -
     - +1,274.3 ps (``buffer[488]/D``)
     -
     - +1,268.9 ps (``buffer[488]/D``)
   * - Worst hold at FF of the ECO's own endpoints
     - ≥ 0
     -
     - +31.4 ps (link into ``operand[9]``)
     -
     - +27.4 ps (link into ``buffer[506]``)
   * - Clock-gating slack, setup SS / hold FF
     - ≥ 0
     - +121.0 / +82.6 ps
     - +121.0 / +82.6 ps
     - +154.5 / +73.9 ps
     - +154.5 / +73.9 ps
   * - Insertion / skew ``dsp_clk`` at SS
     - ≤ 420 / 80 ps
     - 374.3 / 60.9 ps
     - 374.3 / 60.9 ps
     - 396.1 / 66.5 ps
     - 396.1 / 66.5 ps
   * - Insertion / skew ``conv_clk`` at SS
     - ≤ 420 / 80 ps
     - 381.7 / 11.6 ps
     - 381.7 / 11.6 ps
     - 381.5 / 21.0 ps
     - 381.5 / 21.0 ps
   * - ``mgmt_clk`` sinks, insertion / skew at SS
     - one sink more per spare flop
     - 1,102
     - 1,104, 281.5 / 13.3 ps
     - 1,192
     - 1,194, 295.9 / 17.6 ps
   * - Chain 7 (``mgmt``) length; other chains
     - grows by the listed insertions
     - 1,100; unchanged
     - 1,102; unchanged
     - 1,190; unchanged
     - 1,192; unchanged
   * - Cell power at TT on the workload
     - at most 2% over 1.3
     - 21.26 mW
     - 21.27 mW
     - 26.51 mW
     - 26.51 mW
   * - Static IR drop VDD / VSS
     - ≤ 3%
     - 0.93% / 0.87%
     - 0.93% / 0.87%
     - 0.96% / 0.85%
     - 0.96% / 0.85%
   * - Wire length
     -
     - 341,698 um
     - 341,923 um
     - 434,303 um
     - 434,556 um
   * - Coverage, lines / branches
     - ≥ 90%
     - 97.6% / 95.2%
     - 97.6% / 95.2%
     - 97.6% / 95.0%
     - 97.6% / 95.0%
   * - Mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - DRC / LVS
     - clean / pass
     - 0 in three draws / pass
     - 0 in five draws, which checked all 9 windows of rerouted nets / pass
     - 0 in three draws / pass
     - 0 in six draws, which checked all 11 windows of rerouted nets / pass

The main configuration of ``lateen_dfe`` was signed off again at 1.4.1
on release 1.4's layout, with the release bars (run 038, SIGNOFF PASS, 30
passed). That of ``lateen_dfe4`` was stopped twice to free memory for the
ECO runs, and only its lock and view comparison ran at 1.4.1 (run 039,
``rebuilt`` 10 of 10). Its layout is release 1.4's, signed off in run
033.

DRC windows
-----------

Sign-off's DRC deck runs on a fifth of the die's windows in each draw. The
windows that hold a rerouted net, and the draws that checked each, come
from ``make drc-windows`` (``scripts/drc_windows.py``), which places every
window of a draw from the vias in its clipped GDS.

.. list-table::
   :header-rows: 1

   * - Block
     - Windows with a rerouted net
     - Draws, each with 0 violations
     - Windows left unchecked
   * - ``lateen_dfe``
     - 9 of 288
     - run 036's default draw (4 of the 9) and seeds 11, 12, 14 and 19
     - none
   * - ``lateen_dfe4``
     - 11 of 338
     - run 037's default draw (3 of the 11) and seeds 41, 42, 44, 50 and 57
     - none

A seed whose windows added none was stopped once its window files stood,
about two minutes in, and is not counted (seeds 13, 15, 16, 17 and 18 on
``lateen_dfe``; 43, 45 to 49 and 51 to 56 on ``lateen_dfe4``). The lists stand in
``release/eco/reports/drc_windows.txt`` and
``release/lateen_dfe4/eco/reports/drc_windows.txt``.

What is open
------------

- The stage routes every touched net again in full, so the management
  reset buffers, the two ``mgmt_clk`` leaf nets and two scan enable nets of
  each block were rerouted whole for one added load each. Routing only the
  new branch was not tried.
- The spare mix has two NAND2 cells a group, and two OAI22 cells with
  paired inputs stand in for the other two NAND2 gates of the event decode.
  ``lateen_dfe4``'s read word takes three cells of group 38, 18 to 24 um
  away.
- The stage takes an insertion only between two flops of the spare's own
  leaf, which is stricter than the plan, since it has no timer.
- ``frozen`` counts one cell as removed on each block and does not name
  it. Its own start and final cell lists hold the same instances, so we
  could not tell which cell it counts.
- The project's own equivalence of the ECO netlists is combinational with
  the registers matched by name (``make eco-cec``). The sequential checker
  was not run on them (optional in the plan). Sign-off's ``equiv`` and
  ``rtl`` passed.
- A clear and a new error cannot meet in one cycle at the ports, so the
  bench checks a clear followed by an error. The model has no management
  reset, so its diff has no reset either.
- Release 1.4's open items stand (README, Open).
