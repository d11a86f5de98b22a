Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and each fault below was shown by a concrete
failing case. A second reading of the plan against the requirements added
S1 to S3. The state column says what covers each row today.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - R1
     - A fixed 36-cycle frame falls a whole frame behind after about 3,300
       frames when ``dsp_clk`` runs 300 ppm slow, and the tx FIFO then
       underflows.
     - high
     - Elastic frame that may restart in cycle 33. Every dsp-side enable
       comes from rx FIFO arrivals. Coefficient loads use idle SRAM cycles.
     - Workload with ``dsp_clk`` 500 ppm slow and fast (bench runs
       ``r1_slow``, ``r1_fast``). Passed in run 003, 1 sample per conv cycle.
   * - R2
     - With one active-half bit per carrier, a crossfade of one preset
       followed by a switch to another reads a never-loaded half.
     - high
     - One active-half bit per preset. A fade names its preset. A preset
       change or second fade during a fade is refused. The management unit
       keeps the master copy and rewrites it after a dsp reset.
     - Directed bench run ``presets``. Passed in run 003.
   * - R3
     - With ``conv_rst_n`` held no frame runs, so a coefficient load never
       completes and every later packet stalls.
     - high
     - Coefficient accesses are served in any idle SRAM cycle, also with no
       frames.
     - Bench run ``conv_held``: load and read-back with the conv domain in
       reset. Passed in run 003, loads answered in 914 ns.
   * - R4
     - Four coefficient SRAMs cannot serve five carriers (160 reads a frame
       from 144 slots).
     - high
     - Coefficient SRAMs follow ``NUM_CARRIERS``. The floorplan lays out one
       site for each carrier, and a derivative with more carriers gets an
       outline of its own.
     - Synthesis at N = 3, 4 and 5 (run 001). Floorplan check of the
       coefficient column (no empty site), passed in run 005.
   * - R5
     - Clock insertion from the southwest pin to an east-edge port register
       is 585 ps with RVT on the default clock RC, against 420 ps.
     - high
     - LVT clock cells, trunks on M6 and M7 with a double-width rule, a
       separate ``dsp_clk`` trunk to a central root.
     - Insertion and skew script on the final layout. Run 005: 317 and
       334 ps at SS, skew 54 and 11 ps, with trunks evenly repeated.
   * - R6
     - A third-order CIC folds a carrier 20 MHz away back in at only about
       25 dB down.
     - medium
     - Fifth-order CICs in both directions, droop corrected in the
       coefficients.
     - Model test of alias and image rejection (42.3 dB against DC,
       36.4 dB at the band edge). Bench run ``adjacent``, passed in run 003.
   * - R7
     - A one-stage crossfade blend does not fit the period at SS.
     - medium
     - Two-stage blend, coefficient reads issued two cycles early.
     - Placed timing at SS, engine paths listed (+44 ps or more per stage).
       Sign-off slack in runs 003 and 005.
   * - R8
     - ``mgmt_rst_n`` falls between edges while ``tvalid`` is high, and a
       beat transfers into logic that is being reset.
     - medium
     - ``mgmt_in_tready`` is gated by the synchronizer's asynchronously
       asserted output.
     - Bench run ``resets``: reset between edges in mid-packet. Passed in
       run 003.
   * - R9
     - The management domain on ``scan_clk`` in capture never captures
       functional data.
     - medium
     - Controller M passes two ``mgmt_clk`` pulses per trigger.
     - Gate-level simulation of the three controllers, bench run
       ``capture``, and ``capture`` mode timed at sign-off. Passed in run 003.
   * - R10
     - A scan flop next to an SRAM input misses the macro's 50 ps hold at FF
       by 4 to 21 ps.
     - medium
     - SRAM clock pins 30 to 50 ps early inside the skew window, delay cells
       for the rest.
     - Hold at FF in every mode (run 005: +16.4 ps worst). SRAMs clocked
       32.9 to 40.2 ps early at SS on the final layout (run 005).
   * - R11
     - With 10 um macro halos the west column is 118.8 um tall, over the
       108 um core.
     - medium
     - Column budget of 102.8 um with keep-outs of at most 2 um, and a
       fallback row beside the delay lines.
     - Floorplan check on the placed design, passed in run 003.
   * - S1
     - A management reset alone returns the master copy to reset values
       while the dsp side keeps running with flipped active-half bits. The
       next load then overwrites the live half, and a later dsp reset
       restores wrong values.
     - high
     - When a management reset ends, the unit reads every dsp-side register
       and the active-half bits back into its master copy before
       ``mgmt_in_tready`` rises.
     - Bench run ``review``: management reset after a completed fade, then
       read-back of ``ACTIVE_HALF``. Passed in run 003.
   * - S2
     - Coefficient loads to a fading preset are not refused. Half of the
       words land in the half that is already being blended and the rest in
       the other half after the flip.
     - high
     - Loads to a preset are refused from the start of its fade until the
       master copy holds the flipped bit.
     - Bench run ``review``: load during a fade is refused. Passed in run
       003.
   * - S3
     - After a management reset in mid-packet the parser takes the rest of
       the packet as new commands.
     - high
     - After a management reset, input is discarded through the first
       ``tlast``, and the controller sends a ``NOP`` first. A cut response
       packet is not continued.
     - Bench run ``review``: reset in mid-packet, then a ``NOP`` and a
       read. Passed in run 003.

Clock gating
------------

The clock gating of release 1.1 was reviewed in the same way, by a reader
who had only the requirements and the changed plan. Rows G1 to G9 hold its
findings. The last column says what covers each one, and its state.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - G1
     - Enables named only by a bank's main load miss its other loads. An
       ``NCO_FCW`` write between arrivals would not clear the correction,
       the active-half bit would not flip at the end of a fade, and the
       scanner would not restart its sweep when enabled.
     - high
     - A gate's enable is the exact complement of the bank's hold condition
       in release 1.0, OR the reset.
     - Proof that each gated unit with ``test_se`` at 0 is equivalent to
       release 1.0.1's RTL (``make equiv-release``): 11 of 11 units
       equivalent, and a copy without the frequency-word write in the
       correction gate refused. Closed.
   * - G2
     - A clear that comes from the other domain's reset (the tx FIFO
       restart seen by the tx back) opens no gate, so the HB3 and HB4 lines
       keep stale words after a dsp reset.
     - high
     - Every clear that is not the unit's own reset is a load condition of
       the enable. The tx back's reset term already holds the FIFO
       restart.
     - The equivalence proof of G1 (tx back equivalent), and bench runs
       ``resets`` on the RTL, passed in run 013. Closed.
   * - G3
     - One strobe for a three-stage coefficient pipeline leaves the blend
       stages without an edge, so a standby load with ``conv_rst_n`` held
       writes a stale blend into the kept half.
     - medium
     - One gate per pipeline stage on that stage's one-hot bit.
     - The equivalence proof of G1 (engine equivalent), and bench run
       ``conv_held``, passed in run 013. Closed.
   * - G4
     - Gate clock pins stand 30 to 70 ps ahead of their registers, so skew
       taken over gate pins and registers together cannot stay within
       80 ps.
     - medium
     - The skew limit holds over register and SRAM clock pins, and gate
       pins are held to the insertion limit and timed by the clock-gating
       checks.
     - Clock check (``make clock-check``) at SS, FF and TT in ``func`` and
       ``capture``, which reports the gate pins apart. Run 013: skew 65.6
       and 17.1 ps at SS, gate pins at most 297.1 ps. Closed.
   * - G5
     - The clock-gating budget assumed the gate always ahead of the
       launching register, which the skew limit does not give: at FF a gate
       can be 50 ps behind, and an enable path shorter than about 38 ps then
       fails hold.
     - medium
     - Budget rows corrected (about 150 ps of advance for setup, 50 ps of
       lag for hold), clock-gating checks kept in every mode and corner, and
       hold repair pads short enable paths.
     - Sign-off slack at SS and FF, which times the gate enables with every
       other end, passed in run 013. ``make gating-slack``: worst setup
       +142.2 ps at SS, worst hold +82.6 ps at FF. Closed.
   * - G6
     - "Every functional gate takes ``test_se``" would also open the
       controllers' functional gates in shift, so the dsp chains would shift
       at 1.1 GHz.
     - medium
     - The new gates are named block clock gates, and only they take
       ``test_se``. The controllers' functional gates keep their test
       enable tied low.
     - Controller pulses at gate level, with the routed delays at SS and
       FF, and the scan shift through all 8 chains, passed in run 013.
       Closed.
   * - G7
     - An enable whose reset comes from another stage of the reset pipeline
       than D's reset term lets a bank load at the release edge, or clear
       one edge late.
     - low
     - The enable's reset term is the same net as D's reset term.
     - The equivalence proof of G1, and the gated decimator unit test
       (``make gating-test``, refused without the reset term). Closed.
   * - G8
     - Arrival gaps are 8 to 10 cycles and frames 33 to 37 at the clock
       offsets, not 8 or 9 and 33 to 36. The rx FIFO write side takes HB2's
       output, not ``conv_in``, so it is no port register.
     - low
     - Text corrected. The rx FIFO words are no longer excluded as port
       registers.
     - Specification. Fixed.
   * - G9
     - The RTL freeze section still called any later change an ECO and
       gave the ungated figures.
     - low
     - The freeze section says that the gating is a new layout under the
       same limits, frozen again at the release 1.1 commit.
     - Specification. Fixed, with the figures of run 013.

Scan order and hold repair
--------------------------

The scan order and hold repair of release 1.2 were reviewed in the same way
before the flow changed. Rows H1 to H5 hold the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - H1
     - The tree stage ends only after ``repair_timing -setup -hold``, which
       put in 6,070 of release 1.1's 6,664 hold buffers. Chains ordered
       again after that strand the buffers of the old links on outputs with
       no load, still switching and still counted. Stitching the chains
       again would also join every SE pin and chain end straight to the test
       ports, past the port buffers and the ``test_se`` tree.
     - high
     - The chains are ordered again right after the two tree builds, before
       the SRAM clock hookup and any repair. Only SI pins move, the port
       buffers, the ``test_se`` tree and each chain's last flop stay, and a
       repeater left with no load is removed.
     - Tree-stage log of run 016 (32 repeaters of old links removed, hold
       buffers inserted after the reorder), floorplan check on the final
       DEF and scan shift simulation on the final netlist in run 017.
       Closed: run 016 removed 32
       repeaters of old links, and run 017 passed both.
   * - H2
     - In ``shift`` at FF a bare link from the last flop of one leaf group
       to the first of the next closes at about 17 ps, while two leaves
       differ by up to 39 ps. With some 480 leaf groups, every boundary into
       a later leaf still needs a hold chain, and a few hundred of them use
       up most of a 2,088-buffer budget.
     - medium
     - The next group is the nearest one whose latest arrival at FF lies
       within 2 ps of the latest group left, so a link into a later leaf
       gains at most 2 ps and one leaf's spread. The longer links cost
       nothing in ``shift``.
     - Boundaries into a later leaf on the tree-stage database (4,471
       before, 586 after, run 016), and SI-driving hold buffers in the
       final netlist (run 017). Closed: 586 boundaries into a later
       leaf, and 461 SI-driving hold buffers of 1,164 in run 017.
   * - H3
     - One hold margin feeds three repairs on three wire models, and the
       loss to the extracted slack differs by class. ``test_si[2]`` lost
       about 10 ps and ended at +9.8 ps at FF in ``shift``, while bare SI
       links lost about 3 ps, so a margin drawn from SI links alone would
       leave that port near -5 ps.
     - medium
     - Each repair has its own margin, the worst loss at FF from its model
       to the extracted layout over ports, SRAM inputs, crossings, SI links
       and other data ends (specification, hold margins), measured again on
       the new layout.
     - ``make hold-loss`` on the 1.1 layout and on run 017's layout, and
       hold at SS, FF and TT in every mode at sign-off in run 017.
       Closed: worst losses of 11.7 and
       9.3 ps against margins of 19.2 and 10.7 ps, and hold passed with
       +13.1 ps at worst in run 017.
   * - H4
     - In ``shift`` every flop runs on ``scan_clk`` through three trees, and
       the hold false paths name only the functional clocks, so each
       crossing D pin is hold-checked across the offset between two trees.
       Classes of same gate, two gates and gate against free register file
       these under gating, and a ``dsp_clk`` branch change made for them can
       move the offset the wrong way.
     - medium
     - The trace records the mode and the launching and capturing domains of
       each repair, with a class for two domains on ``scan_clk`` in
       ``shift``, and tells the repairs that a mode's own constraints need
       from those that only the merged constraints ask for. No tree change
       is made for D-pin repairs.
     - ``make hold-trace`` by mode on releases 1.0 and 1.1 (run 015) and on
       run 017's layout. Closed: run 017 has 96 buffers
       on 48 two-domain paths in ``shift``, and no tree was changed.
   * - H5
     - The hand-off view and the scan shift check both read the placement's
       chain file. If the tree stage overwrote it, a check of the placed
       netlist would read the final order and fail with nothing wrong.
     - low
     - The placement order and the final order stand in two files, each
       paired with its netlist, and the released chain view follows the
       final order.
     - Scan shift simulation on both netlists (``scan-sim``,
       ``scan-sim-placed``) and the ``rebuilt`` check of the chain view in
       run 017. Closed: both simulations and
       ``rebuilt`` passed in run 017.

Four-carrier block
------------------

The plan for ``lateen_dfe4`` was reviewed in the same way, by one reader
who had the requirements and the whole plan. Sizes, outline, column
height, trunk growth, the skew window, the drop, the delay-line word, the
carrier sum and the register map at four carriers were worked through and
found sound. Rows K1 to K3 hold the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - K1
     - ``lateen_dfe4`` holds ``lateen_dfe`` one level down, so every flat
       instance name gains a prefix. The scan script finds controllers by
       ``^u_ctrl_``, so at the floorplan the controllers' own flops become
       scan flops, at placement the stitch stops on a flop with no clock
       from a controller, and the tree script's mean register arrival
       divides by zero. The floorplan check, clock check, clock split,
       gating and hold scripts, the controller extraction and the synthesis
       and equivalence scripts match the same names or take the top to be
       ``lateen_dfe``.
     - high
     - Every shared script and check reads the top module and the instance
       prefix from the block's setup. ``lateen_dfe`` has an empty prefix,
       so its netlist, layout and chain files stay byte for byte the same.
     - CI's flow through placement and the floorplan check on both blocks,
       and the three-carrier netlist and final DEF digests. Closed: CI
       passed 11 of 11 steps on both blocks at ``e700ecf``, and run 023
       rebuilt the three-carrier netlist (``2e3cb316``) and final DEF
       (``a580b0899af0``) with all five digests confirmed.
   * - K2
     - The fades run starts carrier c's crossfade 128 frames after carrier
       c-1's, from frame 118, and checks 832 samples. At four carriers
       carrier 3's window runs from sample 8,032 to 8,864, past the
       8,192-sample case, and the generator's slice yields 160 of 832
       samples. Its per-carrier lists have three entries.
     - medium
     - The spacing is derived from the case length, the window and its
       settling: (512 - 118 - 52 - 86) / (N - 1) frames, 128 at three
       carriers and 85 at four. Carrier 3's window then ends at frame 425
       (sample 6,800), 33 frames separate each window from the next, and
       the generator checks with the model that each fade has settled. The generator
       has the fourth carrier's entries.
     - The fades run at four carriers, and the same run at three
       unchanged. Closed: the fades run passed at four carriers in runs
       021 and 022, and the three-carrier runs kept release 1.2's logs
       and passed in CI and in run 023.
   * - K3
     - The lock check wants an equal copy of every locked file. The new
       ``lateen_dfe4`` limits, and later its die goal, fail ``lock`` for
       both blocks until copied, and a define in a locked bench would fail
       it too.
     - medium
     - The bench is no longer locked, and its data stay locked. Each lock
       change is copied into the project in the first landing after it,
       before any sign-off run.
     - ``lock`` in the sign-off runs of both blocks. Closed: ``lock``
       passed in runs 021 and 022 (``lateen_dfe4``) and 023
       (``lateen_dfe``).

The reader proposed a fades spacing of 96 frames for K2. It was not taken,
because the spacing must follow from the case length, the window and the
generator's settling time rather than from a number that was not checked
against the generator.

Closure of the four-carrier block
---------------------------------

The closure of ``lateen_dfe4`` changed the layout flow that both blocks
share and the tree of ``lateen_dfe4``. Each change answers a report, named
in the row. The RTL and the constraints are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - C1
     - The port delays count from a reference register that the SDC picks
       from the clock arrivals as they stand when it is read. The route
       stage, the ECO and the hold loss measurement read the SDC before any
       parasitics, so the register was picked on a tree without wires. On
       ``lateen_dfe4``'s first layout every scan input and enable end then
       read 5.9, 8.0 and 6.4 ps high under the placement, global-route and
       extracted models, and the measured losses at the scan ports (27.7,
       7.7 and 9.0 ps in run 022's hold loss report) exceeded every margin.
     - medium
     - Each repair and report reads the SDC once its own wire model is in
       place, and ``make hold-loss`` reads it once for each model. The
       margins of both blocks are set again from losses read that way.
       ``lateen_dfe`` is laid out again with its unchanged netlist and
       constraints.
     - ``make hold-loss`` with the sign-off run on each final layout, and
       the whole sign-off of both blocks. Closed: runs 028 and 029 gave
       SIGNOFF PASS with the release bars on both blocks, and on their
       layouts the scan ports set no margin.
   * - C2
     - Five SRAM feed wires of 25 to 55 um hang on one leaf net of the
       ``dsp_clk`` tree of ``lateen_dfe4``, which also feeds eight clock
       gates of carrier 1's decimator. Their registers become the latest
       of the clock, and insertion at SS reaches 406.3 ps against the
       limit of 420 ps (run 021).
     - medium
     - In ``lateen_dfe4`` a BUFx8 beside the feeding tree buffer drives the
       way to each SRAM's own buffer, which stays at the SRAM's clock pin,
       and moves with the hook when an SRAM is hooked one level up.
       ``lateen_dfe`` keeps its tree.
     - ``make clock-check`` and ``make clock-split`` on the final layout,
       and sign-off's clocks check. Closed: ``dsp_clk`` reads 388.0 ps
       of insertion and 57.6 ps of skew at SS on the released layout, and
       sign-off's clocks check passed in run 029.

The changes were read by one reader who had no part in them, against the
plan and the run records. The reader found a fault in C2: an SRAM whose
feed was hooked one tree level up left its feed buffer behind, 110 um from
the driver of its new net, so the feed buffer now moves with the hook.
Also mended from that reading: an unknown or repeated SRAM site is refused,
the figure for the early port reference was corrected (5.9 to 8.0 ps high
on the four-carrier scan ends, 0.5 ps low on release 1.2, where the plan
had said 1.8 ps), the margins that the next layouts passed were raised, the
final stage writes its SDC after the constraints are read on the SPEF, and
a clock-split check that could not fail was dropped. Left as they are: the
block files repeat values that both blocks share, because each block's
files state its own decisions, and the bench's conversion-reset cut
constants stand in the bench and in the case generator. The reader found
no architecture change that the plan does not describe.

ECO readiness
-------------

Release 1.4 prepares both blocks for metal-only revisions, with the
function, ports, schedules and every target unchanged. Its plan was
reviewed in the same way, by one reader who had the requirements, the whole
plan and the released project. The spare area and grid, the outline, power,
drop, the trees with tied spare clocks, the ``ID`` read path and the frozen
kinds of the ECO sign-off were worked through and found sound. Rows S1 to
S5 hold the findings, and row E1 is the release's one RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - S1
     - The trial rebuilds a bit of a management register that sits behind
       its own block clock gate (``mgmt_clk`` has 15 gates over 1,102
       sinks). Clocked from the nearest leaf net of its domain, the spare
       flop loads every cycle or on another register's enable, and the
       equivalence check, which compares each register's clock and takes a
       gate as an enable, refuses it. In ``dsp`` the nearest leaf can be an
       SRAM's own clock net, 30 to 50 ps early.
     - high
     - A spare flop or clock gate is clocked from a leaf net of the same
       gate, or of the same ungated branch, as the register it stands for,
       never from an SRAM clock net. The metal ECO stage refuses any other
       clock net before it edits, and the clock check and hold at FF are
       run again in every mode on the trial.
     - The trial's equivalence at revision 1, clock check and FF hold in
       every mode. Closed: in both trials the spare flop took the register's
       own leaf net behind its clock gate, sign-off's ``equiv`` and
       ``rtl`` passed at revision 1, the clock check passed in every mode
       and corner with insertion and skew as released, and hold at FF was
       met in every mode (runs 034 and 035). The stage refuses an SRAM
       clock net, another branch, another gate's leaf and a clock moved
       after the check (``make metal-eco-bad``).
   * - S2
     - Checks that skip spares by name drop the spare that holds the
       rebuilt bit, leave its loads undriven and fail equivalence. Loosened
       until the trial passes, the refusal of a wired-in spare can no
       longer fail.
     - high
     - One definition in ``scripts/spares.py``: a spare is free while none
       of its outputs has a load and every input is on its group's tie net,
       and any other spare is logic. Every own check that leaves spares out
       takes the free ones from it.
     - ``make spare-check`` and the own checks on the trial layout, and
       their bad inputs (a spare flop with a tied clock driving logic, an
       input on the next group's tie net, a spare buffer in place of an
       inverter that equivalence must refuse). Closed: on both trial
       layouts the two used spares count as logic and pass, and every bad
       input is refused; the stage classifies every taken spare after its
       edits. Open: the stage's copy of the rules is not tested against
       the script's.
   * - S3
     - Spares kept from every repair need dont_touch, and a dont_touch flop
       stops the tree builder. Placed before the stitch, a spare flop with
       its clock tied stops the stitch. Placed after it, the placement
       stage's unclocked-endpoint check meets 40 to 48 unclocked flops and
       fails the stage and CI.
     - medium
     - Spares go in at the end of the tree stage, after its hold repair and
       legalization, into free sites near their grid points, FIRM and
       dont_touch there.
     - CI's flow through placement unchanged, the tree-stage log and
       sign-off of the 1.4 layouts. Closed: with the spares added to release
       1.3's flow alone, the placed DEF and both chain files stayed byte
       for byte those of release 1.3 and no cell of the tree stage moved, CI's placement steps are
       unchanged, and runs 030 and 031 signed off both layouts with no
       unclocked register.
   * - S4
     - The bench requires ``ID`` to equal ``0x4C440000 + NUM_CARRIERS``,
       as the locked responses hold. At revision 1 the bench fails on the
       patched RTL and gate-level simulation on the ECO netlist, so no
       metal ECO, each of which moves the revision, could pass sign-off.
     - medium
     - The bench takes the expected revision by the define ``METAL_REV``,
       0 by default, and compares ``ID[15:8]`` with it and the other bits
       with the locked data. The trial runs the whole sign-off of its own
       configuration at revision 1.
     - The trial's whole sign-off, bench and gate-level simulation
       included. Closed: bench 18 of 18 and gatesim 24 of 24 at revision
       1 in both trials, which passed sign-off (runs 034 and 035), and the
       bench at revision 0 in runs 032 and 033.
   * - S5
     - Every test pin lies within 30 um of the south-west corner. The
       ``conv`` chains' flops sit in the east strip, at least 158 um away,
       and the ``mgmt`` chain's under the north pins. A ``conv`` flop moved
       to the corner costs about 115 ps of ``conv_clk`` insertion.
     - medium
     - Only a chain whose domain has flops within 40 um of the test pins
       (the five ``dsp`` chains) starts and ends beside them. The others
       keep their long port nets, and the port class keeps its own loss,
       measured on the layout built with it.
     - Hold at FF in ``shift`` at each scan input, and ``make hold-loss``
       by class on both layouts. Closed: the ``dsp`` chains start 17 to 43 um
       from their scan inputs, the scan ports lose at most 5.9 ps from the
       placement estimate, and ``test_si[1]`` of ``lateen_dfe4`` holds
       +24.0 ps at FF against +6.4 ps (runs 030 and 031). Open: one chain
       end of ``lateen_dfe`` was drawn 77 um from its pin by the placement
       after the stitch.
   * - E1
     - ``ID`` is a constant that synthesis folds into the read logic, so a
       part revised in metal alone reads the same ``ID`` as the first one,
       and software cannot tell whether it carries the fix.
     - medium
     - ``ID[15:8]`` is the metal revision, one TIEHI and one TIELO cell for
       each bit in ``lateen_metal_rev`` inside the management unit, with
       the joined cell chosen by ``METAL_REV`` (default from the macro
       ``LATEEN_METAL_REV``, 0). Synthesis keeps the 16 cells and the 8
       bit nets.
     - ``make rev-check`` on both synthesized netlists (revision 0) and on
       the revision-1 netlists, which report 1, with ``rev-check-bad``
       refusing a folded bit. The bench compares ``ID[15:8]`` with its
       ``METAL_REV`` and passes all 12 runs at revisions 0 and 1 on both
       blocks. ``make equiv`` passed at both revisions on both blocks.
       Closed: the placement kept every pair only once the floorplan set
       them dont_touch (the repair had removed seven TIELO cells), and
       both released layouts read revision 0 with every pair within
       0.59 um (runs 032 and 033). The trial ECOs moved bit 8 by one
       metal edit and read revision 1 (runs 034 and 035).

The implementation was then read by one reader who had no part in it,
against the plan. The reader showed that the metal ECO path ran none of
the project's own checks, so that the trial's spare flop drove logic
outside every scan chain and the chain view refused the trial netlist.
From that reading the spare flop of a rebuilt register now takes its
register's chain slot, the stage writes the ECO's own chain list and runs
the spare, revision and chain checks on its result, every taken spare is
classified after the edits, the clock rule is checked again after them, an
edit to a cell that drives a clock net needs a line of its own, the start
must match the release digest, and the spare check compares every group
with the block's ECO file. Each mend was seen refusing its bad case. Left
open, and listed in the README: the chain ends are picked on the quick
placement (one end of ``lateen_dfe`` lies 77 um from its pin), the
synchronizer rule of the stitch misses the FIFO pointer synchronizers'
first stages (about 204 um from the test pins), and the stage keeps its
own copy of the free-or-used rules. The reader found the free-or-used
definition, the checks that skip spares, the spare placement, the metal
revision and the DEF comparison sound.

Functional fix in metal
-----------------------

Release 1.4.1 adds ``STATUS[3]`` ``REQUEST_ERROR`` in a metal revision of
both blocks. Its plan was reviewed in the same way, by one reader who had
the requirements, the whole plan and the released project. The set events
(only the management unit's own checks give ``BAD_REQUEST`` and
``BAD_ADDRESS``, and the dsp side answers 0, 2 or 3), set against a clear,
the reset, the absence of any crossing, the locked test data, the spare
count, the gate levels in the 4 ns ``mgmt_clk`` period, capture mode and
the frozen kinds were worked through and found sound. Row R1 is the change
of function, and rows F1 to F5 hold the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - R1
     - The register map gains a bit in a metal revision. A controller can
       learn that a request was malformed only by reading every response,
       and a part at revision 0 must stay readable by the same software.
     - change
     - ``STATUS[3]`` is RW1C and set by a response header with
       ``BAD_REQUEST`` or ``BAD_ADDRESS``. ``ID[15:8]`` reads 1. Software
       reads the revision before it relies on the bit, which reads 0 at
       revision 0 (interface notes, integration notes).
     - The bench test ``request_error`` at revision 1 on both blocks, and
       its bad copies (``make eco-bench-bad``). The ECO sign-off's bench,
       gate-level simulation, ``equiv`` and ``rtl`` at revision 1. Closed:
       the test passes on the patched RTL of both blocks and fails on a
       copy without ``BAD_ADDRESS`` and on one set by any status. A set
       and a clear cannot meet in one cycle at the ports, so the bench
       checks a clear followed by an error instead.
   * - F1
     - The fix put into the released RTL behind ``METAL_REV``, with the
       model and bench changed in place, rebuilds the 1.4 layout only if
       synthesis gives the same netlist bytes and net names from a changed
       file. Otherwise the ECO stage refuses its start on the digest.
     - high
     - Release 1.4's RTL, model, bench and flow scripts stay. The RTL,
       model and bench changes are diffs in ``eco/`` that make applies to
       copies, and the revision-1 netlist is synthesized from the patched
       copy.
     - Clean-checkout ``make signoff``: the rebuilt 1.4 final DEFs match
       the release digests before the edits, and the ECO configurations'
       ``equiv`` and ``rtl`` run at revision 1. Closed: in runs 038 and 039
       the stage found ``5ead9536149f`` and ``3e10daf89d0d`` and every ECO
       view came out with its committed digest.
   * - F2
     - The stage needs a released register for every spare flop and
       holds every chain to its start length. ``STATUS[3]`` and its event
       register exist only at revision 1, so the stage stops, a spare in
       the ``mgmt`` chain is one flop too long, and a new clock gate's
       output is a new net that the clock rule refuses.
     - high
     - ``clock_as`` names a released register of the same ungated branch,
       whose own leaf net must clock the spare, and ``builds`` names the
       revision-1 register. A chain grows by exactly the ``chain_insert``
       lines. No new clock gate: the enable and the reset are in the D
       logic of the RTL diff.
     - The stage on both blocks. ``make metal-eco-bad`` refuses an unlisted
       insertion (``chain_unlisted``), an insertion beside another leaf
       (``chain_leaf``) and a spare on another leaf of the right branch
       (``clock_as_leaf``), with the older cases. Closed: both blocks built
       their two registers this way, and ``metal-eco-bad`` refused all 20
       cases on both.
   * - F3
     - One set of committed views would serve the start's digest check,
       the main configuration's ``rebuilt`` and the ECO's hand-off, and
       fails one of them whichever way it is written.
     - medium
     - 1.4's views and digests stay as the start's. The ECO's views and
       digest file are committed apart and named in the ECO
       configuration's ``[[rebuilt]]`` entries.
     - The ECO configurations' ``rebuilt`` with ``--release``, and the main
       configurations' ``rebuilt`` at 1.4.1. Closed: ``rebuilt`` passed
       10 of 10 in both ECO configurations (runs 036 to 039) and in both
       main configurations in the clean checkout at 1.4.1 (run 038 within
       its whole sign-off, run 039 with ``--only lock,rebuilt``).
   * - F4
     - A chain slot chosen by place can link the spare to a flop behind a
       clock gate or on another leaf, and miss hold at FF in shift by up to
       about 22 ps, with two spare buffers a group to repair it.
     - medium
     - The stage takes an insertion only between two flops of the leaf net
       that clocks the spare. This is stricter than the plan, which also
       lets the next flop's leaf be no later than the spare's at FF: the
       stage has no timer to read that.
     - Hold at FF in shift on each inserted link (``make eco-link-hold``)
       and the gate-level shift simulation on the ECO netlists. Closed:
       the eight links read +28.5 to +50.6 ps, and the shift simulation
       passed through all 8 chains of both ECO netlists (runs 038 and
       039).
   * - F5
     - Sign-off checks a fifth of the 10 um windows in each draw, so a
       marker on a rerouted net escapes three independent draws about half
       the time.
     - medium
     - The windows that hold a rerouted net are listed against the windows
       each draw checked, and draws with other seeds go on until each is
       checked once, or the rest are listed. The command reports its
       windows only through its window GDS files, which
       ``scripts/drc_windows.py`` places on the grid from their vias.
     - ``make drc-windows`` over the release draw and the seeded draws.
       Closed for ``lateen_dfe``: its 9 windows were all checked, in the
       default draw and seeds 11, 12, 14 and 19. Closed for ``lateen_dfe4``:
       its 11 windows were all checked, in the default draw and seeds 41,
       42, 44, 50 and 57. Every draw found no violation.

Faster speed grade
------------------

Release 1.5 adds a speed grade of ``lateen_dfe`` with ``dsp_clk`` at
1,228.80 MHz (813.80 ps), puts the function of release 1.4.1 into the
RTL and rebuilds both blocks. Its plan was reviewed in the same way, by
one reader who had the requirements, the whole plan and the released
project. The rates (40 ``dsp_clk`` cycles an output and 10 an arrival at
the faster grade), the limits, the setup shortfall estimated at 60 to
68 ps, clock gating at 813.80 ps, the slower grade on the faster layout,
capture and shift, the room under the die goal, the bench's twelve runs
and the static drop were worked through and found sound. Row V1 is the
change, rows G1 to G5 hold the findings, and row R2 is the release's one
RTL change. No pipeline stage was added for the faster grade (row G1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - V1
     - A faster part of the same function is wanted, with ``dsp_clk`` at
       ten times 122.88 MHz, while every other clock, mode, port and port
       budget stays, and the part must drop into the place of the
       1,105.92 MHz one.
     - change
     - One layout of ``lateen_dfe``, closed at 813.80 ps and signed off
       twice, by ``lateen_dfe_1229`` at 813.80 ps and by ``lateen_dfe`` at
       904.22 ps. The period and its setup uncertainty come from one
       constraint file per grade, and each grade has its own bench runs,
       SDC views and record. The outline and pin map stay.
     - ``make signoff`` signs off ``lateen_dfe_1229`` and ``lateen_dfe``
       on one layout, and each grade's bench runs in CI. Closed: both
       configurations gave SIGNOFF PASS on one layout (run 041 on main,
       run 043 with the release bars from a clean checkout), and ``make pin-map-check`` found the
       LEF equal to release 1.4's in size and every pin.
   * - G1
     - A pipeline stage judged at 36 cycles a frame passes review and
       fails when arrivals come 8 ``dsp_clk`` cycles apart, and one that
       moves the delay-line write past cycle 32 cuts the rate margin,
       which the bench's 5%-slow run does not see.
     - high
     - A stage goes in only where the slower grade's tightest schedule has
       room: arrivals 8 cycles apart, 33-cycle frames with the write in
       cycle 32, the specified rate margin. The tracking path may take one
       stage at most and the mixer none. Every RTL change runs the bench
       at three and four carriers.
     - Needed no stage: the rolled-in RTL held +18.4 ps placed and
       +11.0 ps after the tree at 813.80 ps (run 040), and +17.6 ps and
       +18.4 ps on the released layout (run 041). The bench passed at
       three and four carriers at both grades (runs 041 to 044). Closed
       for this release; the rule stands for any later stage.
   * - G2
     - A loop that ends at about -40 ps of placed slack with ideal clocks
       ends near -80 ps after the tree, when an RTL change is dear. Paths
       sent to SLVT first spend the leakage budget where LVT, which is
       free, would do.
     - high
     - The RTL loop ends at zero or better after the tree stage, or at a
       placed slack within an allowance measured on the 1.4 layout.
       Failing paths go to LVT first; the repairs never take SLVT.
     - The tree allowance, +35 ps of placed WNS, came from release 1.4's
       layout (run record "Tree allowance on release 1.4's layout"). The
       repairs take no SLVT (the flow's don't-use list), and the SLVT
       cells are only those that synthesis chose. Closed: placed and
       post-tree slack by class stand in runs 040 and 041, and the
       released layout has 925 SLVT cells (1.2%) and 22,672 LVT (30.2%)
       of 74,975 (own check).
   * - G3
     - Power caps of 12% and 5% over release 1.4.1 would be missed by the
       stages the plan itself expects and by the faster ``dsp_clk`` tree.
     - medium
     - Caps of 15% at 1,228.80 MHz (24.5 mW) and 7% at 1,105.92 MHz
       (22.8 mW), cell power on the workload at TT with leakage apart.
       Each RTL stage's row gives its power cost.
     - Closed: 22.59 mW at 1,228.80 MHz and 21.72 mW at
       1,105.92 MHz, leakage 0.82 mW (run 041), 6.2% and 2.1% over release 1.4.1. No RTL stage
       was added, so no stage has a power cost.
   * - G4
     - An outline computed again from the new netlist moves the converter
       and management pins, and the slower grade, on the same layout,
       changes footprint too.
     - medium
     - The 1.4 core and pin map stay as numbers. The starting utilization
       is read on the new netlist and must stay within half a point of
       54%.
     - Closed: the starting utilization reads 54.0% on the 1.5 netlist
       (64,388 cells), so the 1.4 core stays. The pin placer had moved
       148 of 162 pins on the new netlist (run 040), so both blocks now
       place their pins from a map of release 1.4's LEF, and ``make
       pin-map-check`` finds each LEF equal to 1.4's in size and every
       pin. ``lateen_dfe4`` reads 54.0% on its 1.4 core too.
   * - G5
     - The 1.5 base at metal revision 1 reads the same ``ID`` as a 1.4
       part with the metal fix, and a later metal fix would be ambiguous
       between the bases.
     - medium
     - ``ID[15:8]`` is the die revision over base and metal changes, and
       the 1.5 base reads 2. ``REQUEST_ERROR`` exists from revision 1, and
       software tests for at least 1 (interface notes).
     - The bench's ``ID`` checks at revision 2 and the revision check of
       the final netlists. Closed: both passed on both blocks (``make
       rev-check-final``: revision 2, every pair present and reaching the
       read register), and the interface notes carry the table.
   * - R2
     - The new base layers would lose ``REQUEST_ERROR``, which release
       1.4.1 added in metal alone.
     - change
     - The diffs of release 1.4.1 are applied to the RTL, the model and the
       bench, and the bench then equals the locked one byte for byte. The
       two registers (``status_bits[3]``, ``request_error_pulse``) sit in
       the ungated ``mgmt_clk`` blocks as in 1.4.1, and ``ID[15:8]``
       reads 2 (row G5). No schedule change. The power of the two
       registers was not measured apart; it is inside the cell power of
       both grades.
     - The locked bench at revision 2, the model unchanged since, and
       sign-off's ``equiv`` and ``rtl``. Closed: bench 18 of 18 at both
       grades and on ``lateen_dfe4`` (runs 041 to 044).

Functional repairs
------------------

Release 1.6 mends three faults that the 1.5 RTL showed at its ports, at
both grades and at three, four and five carriers, each on a legal input.
The change was reviewed by one reader who had no part in it, with the
specification, the interface notes and both RTL versions. The reader
traced each repair cycle by cycle through both sides of the management
crossing (the synchronizer stages, the event channel, ``event_idle``,
``fade_quiet`` and ``fading_seen``) and found the three repairs sound in
every timing case, for refused and ``IN_RESET`` answers, across a dsp or
management reset and at four and five carriers. Rows P1 to P3 are the
faults, row P4 is a fault of the same kind that the review found, and rows
D1 to D4 hold the review's other findings. No architecture changes: no
port, register, stage or clock is added, and the schedule stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - P1
     - A write of ``NCO_FCW`` loaded the word at one edge and cleared the
       tracking correction at the next, so an arrival stepped in between
       took the new word with the old correction, and ``conv_out`` left
       the specified value by 1 LSB (about one write in nine at 1,105.92 MHz
       and one in ten at 1,228.80 MHz).
     - high
     - The clear is decoded from the write itself and takes effect at the
       edge that loads the word. The dsp side has no other write whose
       side effect is registered apart from it (TRACK_LIMIT and
       ``track_shift`` are taken at the strobe, the enables at once,
       ``ACTIVE_HALF`` through the engine before the answer).
     - Bench test ``fcw_write`` (run ``conv_held_fcw_write``): a write in
       every ``dsp_clk`` cycle of an arrival, ``conv_out`` bit for bit
       against the model for each landing arrival. Closed: passes at both
       grades and at four carriers, fails on the 1.5 RTL in each.
   * - P2
     - A ``COEF_LOAD`` was refused for good after its preset's fade had
       ended, when that fade's end event reached the management unit
       before or with the two-cycle-late commit of its ``CROSSFADE``
       answer: the late set found nothing left to clear.
     - high
     - The answer to a ``CROSSFADE`` carries whether its own fade has
       already ended, in which case no fade is left pending, and an end
       event that arrives while an answer is between arrival and commit
       waits one or two ``mgmt_clk`` cycles, so it is applied after the
       commit. End events of earlier fades still reach the master copy
       before any answer.
     - Bench test ``fade_commit`` (run ``adjacent_fade_commit``). Closed:
       passes at both grades and at four carriers, fails on the 1.5 RTL
       in each.
   * - P3
     - A dsp reset alone set ``TX_UNDERFLOW``: the FIFO restart reset the
       underflow toggle, which the management unit saw as an event.
     - medium
     - The tx back takes the FIFO restart apart from the conv reset. The
       restart clears HB3, HB4 and the read cadence, the toggle keeps its
       state, and the restart's empty FIFO counts no underflow.
     - Bench test ``tx_underflow`` (run ``presets_tx_underflow``).
       Closed: passes at both grades and at four carriers, fails on the
       1.5 RTL in each (6 to 8 of 16 rounds).
   * - P4
     - The dsp side took a ``READ``'s word when it executed the read,
       while the answer can wait for end events. A read-back of
       ``ACTIVE_HALF`` after a management reset could then carry the bit
       from before a fade ended, after that fade's end had reached the
       master copy, and overwrite the flipped bit.
     - high
     - The read word is taken as the answer leaves, after every end event
       that the answer waited for. An end after it reaches the management
       unit after the answer, whose commit comes first (row P2).
     - Bench test ``readback_fade`` (run ``capture_readback_fade``),
       added after the release commit. Closed on main: passes at both
       grades and at four carriers, and fails on the RTL before the repair
       in 3 to 5 of 16 rounds in each. The review's own sequence needs the
       earlier ends to hold the answer past carrier 0's end, which they do
       not at three carriers; the test reaches the fault through the read
       before it, whose answer meets a held end event.
   * - D1
     - The clear of the correction is now decoded from the request
       registers and reaches the correction gate, stage clears and
       correction multiplexers of every carrier, about 39 loads each,
       where a register drove them before.
     - hazard
     - Kept decoded, since the word's own gate takes the same decode. The
       layout is judged at 813.80 ps.
     - Sign-off slack at SS and FF in every mode. Closed: no path through
       the decode is among the worst (the worst setup path is the
       tracking product, run 045).
   * - D2
     - A write of ``ACTIVE_HALF`` whose execution falls in the few cycles
       between the fall of ``fading`` and the engine's report of the end
       is answered ``OK``. The end event carries the bits that the write
       left, so the engine and the master copy agree.
     - low
     - No RTL change: the rule is the design's. The interface notes
       (Registers) say: "A write executed in the few ``dsp_clk`` cycles
       between the end of the last frame and that report is done, and its
       bits stand in the engine and in the master copy."
     - Closed by the interface notes. No bench test aims a write at those
       cycles.
   * - D3
     - Fades started before a management reset are not pending afterwards,
       so a ``COEF_LOAD`` header during such a fade passes the management
       unit, and the engine accepts it if the fade ends before the first
       word crosses, before the master copy holds the flipped bit. The load
       writes the half that the engine names standby.
     - low
     - No RTL change: the rule is the design's. The interface notes
       (Requests that meet on one resource) say: "After a management
       reset, a fade started before it is not held pending, so a load of
       its preset is refused only if the engine still fades it when the
       load's first word arrives."
     - Closed by the interface notes. No bench test aims a load at that
       window.
   * - D4
     - The bench allows twelve runs, and every slot is taken, so the new
       tests cannot have runs of their own.
     - medium
     - Each new test has its own name and runs after an existing test in
       one run, which keeps the existing test as it was.
     - Open (README): the tool's limit of twelve runs.
