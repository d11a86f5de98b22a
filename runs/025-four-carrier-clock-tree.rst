Run 025: the dsp_clk insertion of lateen_dfe4
=============================================

On the signed-off layout of run 021 (final DEF ``945599156921``) the
``dsp_clk`` tree reads 406.3 ps of insertion and 74.3 ps of skew at SS,
39.0 ps and 9.3 ps more than release 1.2 (367.3 and 65.0 ps). We split
both trees into segments, found where the difference comes from, and
changed how the SRAM clock pins join the tree of ``lateen_dfe4``.

All layouts of this run were built with ``make BLOCK=lateen_dfe4
THREADS=4`` in a folder of their own (``FLOW_DIR``). The unchanged scripts
at 4 threads rebuilt run 021's final DEF ``945599156921`` bit for bit, so
that layout is the reference for every attempt.

Segments
--------

``make clock-split`` now splits the latest and the earliest sink of each
clock into the controller (port to the clock combiner's output), the
trunk, the tree builder's root buffer, each level below it, the block
clock gate and the levels behind it, the SRAM feed and SRAM buffer, and
the leaf net. A cell counts to its own segment and a wire to the segment
of its driver. The split refuses a wire without parasitics (``make
clock-split-bad``, on a SPEF without the ``dsp_clk`` tree's nets). It ran
on release 1.2's layout (``BLOCK=lateen_dfe FLOW_DIR=`` its build), on
run 021's layout and on the layout of the third attempt below. In every
case ``func`` and ``capture`` read the same at SS, so each table stands
for both. Figures are cells and wire in ps, with the fan-out of each
segment's last cell in brackets.

.. list-table:: ``dsp_clk``, latest sink at SS
   :header-rows: 1

   * - Segment
     - Release 1.2
     - Run 021
     - Third attempt
   * - Sink
     - ``line0_q[20]`` of coefficient lane 0, not gated
     - integrator 4 of carrier 1's decimator, gated
     - comb 2 of carrier 1's decimator, gated
   * - Controller
     - 66.1
     - 66.2
     - 66.2
   * - Trunk, 2 buffers
     - 62.6
     - 66.0
     - 66.1
   * - Root buffer
     - 43.7 (6)
     - 29.1 (2)
     - 29.1 (2)
   * - Level 1
     - 42.2 (6)
     - 43.0 (4)
     - 42.2 (4)
   * - Level 2
     - 49.9 (9, three SRAM feeds)
     - 30.9 (3)
     - 30.5 (3)
   * - Level 3
     - 30.7 (2)
     - 19.3 (1)
     - 21.8 (6, five SRAM feed buffers)
   * - Level 4
     - 30.7 (9)
     - 43.6 (14, five SRAM feeds)
     - 30.5 (9)
   * - Level 5
     - 39.7 (23)
     -
     -
   * - Clock gate
     -
     - 49.4
     - 41.6
   * - Gated levels 1 and 2
     -
     - 33.7 (5), 24.4 (14)
     - 34.5 (6), 24.3 (10)
   * - Leaf
     - 1.6
     - 0.8
     - 0.9
   * - Insertion
     - 367.3
     - 406.3
     - 387.8

.. list-table:: ``dsp_clk``, earliest sink at SS
   :header-rows: 1

   * - Segment
     - Release 1.2
     - Run 021
     - Third attempt
   * - Sink
     - ``u_dline1`` SRAM
     - ``u_pmap`` SRAM
     - ``u_pmap`` SRAM
   * - Controller and trunk
     - 66.1, 62.6
     - 66.2, 66.0
     - 66.2, 66.1
   * - Root buffer
     - 46.9 (6)
     - 29.1 (2)
     - 29.1 (2)
   * - Levels
     - 38.2 (7), 48.1 (13)
     - 40.7 (4), 31.6 (3), 24.0 (2), 29.0 (6)
     - 40.7 (4), 31.6 (3), 23.5 (3)
   * - SRAM feed
     -
     -
     - 29.3
   * - SRAM buffer
     - 38.1
     - 42.6
     - 43.5
   * - Leaf
     - 2.4
     - 2.7
     - 2.8
   * - Arrival
     - 302.3
     - 332.0
     - 332.6
   * - Skew to the latest sink
     - 65.0
     - 74.3
     - 55.1

.. list-table:: ``conv_clk`` at SS
   :header-rows: 1

   * - Segment
     - Release 1.2, latest / earliest
     - Run 021, latest / earliest
   * - Sink
     - ``u_rx_front.even_i[11]`` / ``u_rx_fifo`` word 3, both gated
     - ``u_tx_back.hb4_far[5]`` / ``u_rst_conv.stage[1]``
   * - Controller
     - 67.1 / 67.1
     - 66.4 / 66.4
   * - Trunk, 4 buffers
     - 119.8 / 119.8
     - 128.4 / 128.4
   * - Root buffer
     - 31.9 (8) / 32.3 (8)
     - 37.6 (6) / 35.4 (6)
   * - Levels
     - 36.2 (7) / 33.6 (3)
     - 33.8, 22.4, 20.5, 29.9, 41.1 / 30.2, 40.2, 33.4, 29.6
   * - Clock gate
     - 41.2 / 37.8
     -
   * - Gated levels
     - 33.9, 26.8 / 28.5, 21.9
     -
   * - Leaf
     - 1.7 / 0.3
     - 2.2 / 0.1
   * - Insertion, skew
     - 358.6, 17.2
     - 382.3, 18.6

The third attempt leaves ``conv_clk`` within 2.2 ps of run 021 (380.1 and
18.7 ps).

Where the 39 ps come from
-------------------------

- The trunk adds 3.4 ps (62.6 to 66.0 ps). It keeps two buffers, and the
  root moved 5 um east and 6 um north with the centre of the loads.
- The tree has one more level. Release 1.2's root drove six branches
  directly, up to 90 um away. On the larger core the root drives two
  buffers 14 and 20 um away, and these drive seven branches up to 93 um
  away. The north-west branch, which holds carrier 1's decimator beside
  the coefficient column, lies 110 um from the root. Every sink pays for
  this level: registers that are not gated sit 7 or 8 cells below the
  trunk against 6, and the mean register arrival is 375.5 ps against
  350.7 ps (+24.8 ps). The gates of carrier 1's decimator see their clock
  at 296.6 to 298.8 ps behind five tree cells, where release 1.2 clocked
  the same gates at 256.6 ps behind three.
- The SRAM feeds sit on the latest branch. The flow places each SRAM's
  own buffer at the SRAM's clock pin and hangs it on the tree net whose
  arrival puts the SRAM about 40 ps ahead of the registers. Five of the
  seven SRAMs chose ``clkbuf_leaf_21``, which feeds the eight decimator
  gates of carrier 1 and the coefficient lanes, and their wires of 25 to
  55 um took that net from 9 to 14 loads and from 17 to 43 fF in the
  placement estimate. That level took 43.6 ps and the gate cells 48.1 ps,
  against 30.5 and 40.3 ps on the clean net of attempt 3. Every
  one of the 11 latest groups of registers lay below this net, the
  latest outside it at 385.9 ps. In a timer session at SS on the tree
  stage's database (placement estimate), the latest register read
  402.0 ps with the SRAM buffers taken off the tree and 422.6 ps with them
  (+20.6 ps). Release 1.2 read 378.7 and 386.5 ps (+7.8 ps), with three
  feeds on ``clkbuf_leaf_8``, which also carries its latest register.
- The gates' placement is not a cause. From a gate's clock pin to its
  latest register takes 97.7 ps on average against 97.4 ps, and a gate
  stands 19.7 um from the centre of its registers against 18.1 um.

So about 24 ps come from the extra level on the larger outline, about
13 ps from the SRAM feeds on the branch that holds the latest registers,
and 3 ps from the trunk. The clock plan adds the SRAM feeds itself, so we
fixed those.

Attempts
--------

Each attempt was a full rebuild on the scripts of run 022, before the
constraints were read on each wire model (run 024). Tree stage and
global route figures come from the stage logs, insertion, skew and SRAM
lead at SS from ``make clock-check`` and ``make clock-split`` on the
routed and extracted layout.

1. The SRAM's own buffer stands beside the tree buffer that feeds it.
   The tree net then carries only the buffer's input, and the latest register at the tree stage fell from 422.6 to 409.6 ps.
   After routing the SRAMs came 7 to 23 ps earlier than the tree stage had
   sized them. The placement estimate took the long wire with the SRAM's
   25 fF pin at its end at about twice its routed delay (52.4 against
   23.1 ps for ``u_coef0``).
2. That wire takes the trunks' rule and M6 and M7. The
   estimate does not price these nets by their rule, so the tree stage
   read the same as attempt 1 and the SRAMs stayed early after routing.
3. The SRAM's own buffer stays at its pin, and a BUFx8 beside the tree
   buffer drives the way to it (kept, commit ``101109b``). The tree net carries 0.8 fF
   of input per SRAM, and the long wire ends at the SRAM buffer's input of
   0.6 to 2.3 fF instead of the SRAM's 25 fF, so the estimate of the
   SRAM's arrival holds after routing. The feed buffer's 30 ps come off
   the target arrival, from the tree's BUFx8 cells at fan-out 1 to 4 (27
   to 30 ps at SS on run 021's layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 layout
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Tree stage: latest register, SRAM lead (estimate)
     - 422.6, 31.9 to 41.1 ps
     - 409.6, 31.8 to 44.8 ps
     - 409.6, 31.8 to 44.8 ps
     - 409.9, 36.8 to 42.3 ps
   * - Global route: ``dsp_clk`` WNS, worst hold
     - +14.9, +12.6 ps
     - +16.8, +11.8 ps
     - +12.8, +11.9 ps
     - +14.9, +11.8 ps
   * - Insertion / skew ``dsp_clk`` at SS, ``func`` and ``capture``
     - 406.3 / 74.3 ps
     - 389.7 / 78.1 ps
     - 390.7 / 78.8 ps
     - 387.8 / 55.1 ps
   * - SRAM clock pins ahead of the registers, SS
     - 32.1 to 43.6 ps
     - 41.2 to 63.4 ps
     - 40.6 to 63.5 ps
     - 36.3 to 42.1 ps
   * - Router's extraction: setup WNS at SS, worst hold at FF
     - +18.7, +5.4 ps
     - +20.5, +6.8 ps
     - +18.3, +4.4 ps
     - +22.7, +8.0 ps
   * - Sign-off: setup WNS at SS
     - +22.5 ps
     - not run
     - not run
     - +28.2 ps
   * - Sign-off: worst hold at FF, ``shift`` / ``func`` and ``capture``
     - +2.2 / +11.4 ps
     - not run
     - not run
     - +5.6 / +6.7 ps
   * - Hold buffers (placement, tree, route)
     - 1,744 (11, 1,733, 0)
     - 1,885 (11, 1,844, 30)
     - 1,866 (11, 1,844, 11)
     - 1,637 (11, 1,611, 15)

The third attempt was built again in the block's own build folder (final
DEF ``674f1ec0921f``, the same as the attempt's), and its sign-off timing
is ``signoff run signoff/lateen_dfe4.toml --only timing -j 4`` on that
layout (SIGNOFF PARTIAL, 8 checks passed, 34 minutes). On it ``make
clock-check``, ``make gating-slack`` and ``make targets-check`` passed:
insertion 230.7 ps and skew 34.5 ps at FF, gating slack +131.1 ps setup
at SS and +71.7 ps hold at FF. Placement is unchanged (placed DEF
``1a56b7a4dc08`` in both). ``lateen_dfe`` has no feed buffer, and built
with this change from release 1.2's netlist it gave release 1.2's final DEF
``a580b0899af0``.

Open
----

- The worst hold of ``func`` and ``capture`` at FF fell from +11.4 to
  +6.7 ps, on the coefficient SRAMs' write inputs (``u_coef2`` ``wd_in``).
  It is met, and the worst hold over every mode rose from +2.2 to +5.6 ps.
  Its loss against the repairs' margins was not measured (``make
  hold-loss`` was not run).
- The extra level stays. The root buffer and level 1 take 71.3 ps on
  the latest sink against 43.7 ps for release 1.2's root, and that level
  is chosen by the tree builder. No setting was tried for it.
- The whole sign-off, the scan shift simulation and the equivalence of
  the final netlist were not run on the new layout.
