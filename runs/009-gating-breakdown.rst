Run 009: gating breakdown of release 1.0
========================================

Release 1.0 (layout ``9be0d655ef22``) spends 33.12 mW in cells on the
workload at TT: clock 6.99, sequential 17.74 and combinational 8.38 mW. The
gating job must bring that to 26.5 mW or less. Of the 14,419 registers,
10,491 load through an enable multiplexer, and almost all of a register's
power is its clock pin, which toggles whether the register loads or not.
We measured how often every enable-loaded bank loads on the workload and
what its registers and their part of the clock tree cost, and estimated
what one gate per bank would save. No layout was built.

The figures come from these files and commands:

- Power of every instance: ``signoff/lateen_dfe/power/instances.tsv`` in
  a build folder of release 1.0 (``$RELEASE_BUILD`` below), written by the
  sign-off command's power check in run 005 on the workload (mode
  ``func``, TT). The group totals above stand in ``report.json`` of that
  sign-off folder, because its ``power.log`` holds only the run's
  messages. The SRAMs (56.7 mW) are outside the 33.12 mW and were left
  alone.
- Toggle rates: ``signoff/lateen_dfe/activity/activity.tcl`` of the same
  run, from the workload simulation of the final netlist.
- Clock tree connectivity: ``flow/5_final.v`` of that build folder.
- Register kind: the instance names, where ``$_SDFFE_`` and ``$_DFFE_``
  load on an enable and ``$_SDFF_`` and ``$_DFF_`` load every cycle.
- Load counts: line coverage of the RTL with the locked bench and
  ``+test=workload``, built in this worktree's own build folder.

Load counts
-----------

Every ``if`` branch of an ``always_ff`` block counts the cycles in which it
was taken, so line coverage gives the load count of each bank directly.
The simulator writes its coverage without counts (``tools/README.rst``),
so the bench was built in Verilator with the sign-off command's bench
options, at commit ``52d6da8``::

   scripts/coverage_run.sh build/coverage workload 4
   scripts/gating_breakdown.py --coverage build/coverage/run/coverage.dat --rtl rtl \
     --power $RELEASE_BUILD/signoff/lateen_dfe/power \
     --activity $RELEASE_BUILD/signoff/lateen_dfe/activity/activity.tcl \
     --netlist $RELEASE_BUILD/flow/5_final.v --out build/breakdown

Verilator adds up the counts of all instances of a module when it writes
them, so ``scripts/coverage_main.cpp`` asks for one count per instance.
That alone was not enough. A module that is not inlined keeps one set of
counters for all its instances, and the first build put the counts of all
three mixers on carrier 0's mixer and none on the other two. The bench is
therefore built with every module inlined (``--inline-mult -1``), and the
script stops on a register whose block never ran.

The script finds each register's assignments in the RTL and adds the
counts of the branches that hold them. A synchronous reset loads the
register too, so the reset branch counts as a load. Registers whose
assignments sit in the same branches form one bank. The FIFO words, the
two filter output slots and the scanner's ``active_map`` bits are written
through an index, and their branch count is shared evenly over the
entries. The write index steps one entry per write, so this is right to
one load.

The run passed and lasted 54.4 us, the length of the sign-off power run:

.. list-table::
   :header-rows: 1

   * - Clock
     - Cycles
     - Cycles in reset
   * - ``dsp_clk``
     - 60,145
     - 114
   * - ``conv_clk``
     - 26,731
     - 2,100
   * - ``mgmt_clk``
     - 13,596
     - 27

The converter side stays in reset while the bench runs its setup script,
and every enable-loaded register of the rx front and the tx back, and the
FIFO pointers on ``conv_clk``, load in those 2,100 cycles (79 per 1,000).
The rates below include them.

As a check, no enable-loaded register toggled more often in the netlist
simulation than its bank loaded in the RTL run. The closest ones toggled
on every load, such as ``u_dsp_regs.served_level`` (190 of 190). Lines
from the run::

   test workload, dsp_clk period 0.90422 ns, seed 1
   BENCH PASS
   clock pin SDFHx1_ASAP7_75t_R: 1.209 fJ a cycle, 1222 still registers
   clock gate: 1.440 fJ a cycle
   registers 14419, on an enable 10491, banks 636, gated 216 banks of 9948 registers
   sequential 17.745 mW, clock 6.993 mW, leaf share 5.873 mW
   saving 13.038 mW (clock pins alone 9.459 mW), gates 0.299 mW

Clock power of a register
-------------------------

A register whose D and QN never toggle draws internal power from its clock
pin alone. The 936 RVT scan registers on ``dsp_clk`` in that state draw
1.338 uW each (1.21 fJ a cycle, all within 0.3%), against a mean of
1.363 uW over all 9,743 of them. The clock pins account for 15.96 mW of
the 17.74 mW of sequential power.

.. list-table::
   :header-rows: 1

   * - Cell
     - Registers
     - Clock pin energy per cycle
   * - SDFHx1, RVT
     - 13,827
     - 1.21 fJ
   * - SDFHx1 to x3, LVT
     - 506
     - 1.25 fJ
   * - SDFHx1 to x3, SLVT
     - 63
     - 1.43 fJ
   * - DFFHQNx1, RVT
     - 16
     - 1.19 fJ

SDFHx3 takes the value of its Vt, and the 7 reset flops (DFFASRHQNx1)
that of DFFHQNx1. The clock tree (922 cells, 6.99 mW) is shared out over
the registers through the final netlist. Each clock cell's power, internal
and the switching of the net it drives as ``instances.tsv`` charges it, is
split evenly over the registers below it. The buffers that drive register
clock pins take 5.87 mW, the six SRAM clock buffers 0.12 mW, and the rest
of the tree (61 upper cells, the controllers and the trunks) 1.00 mW. In
the tables "leaf" is a register's share of the buffer that drives its
clock pin, and "tree" adds every level above it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - On an enable
     - Banks (8 or more)
     - Sequential (mW)
     - Clock, leaf (mW)
     - Clock, tree (mW)
     - Saving (mW)
   * - Carrier paths, three
     - ``dsp_clk``
     - 5,884
     - 4,893
     - 117 (102)
     - 8.138
     - 2.863
     - 3.320
     - 7.930
   * - Engine lanes, three
     - ``dsp_clk``
     - 1,362
     - 258
     - 6 (6)
     - 2.686
     - 0.653
     - 0.760
     - 0.447
   * - Coefficient ports with blend, three
     - ``dsp_clk``
     - 789
     - 294
     - 45 (12)
     - 1.307
     - 0.387
     - 0.449
     - 0.413
   * - Engine sequencer
     - ``dsp_clk``
     - 57
     - 28
     - 8 (0)
     - 0.090
     - 0.027
     - 0.032
     - 0
   * - Engine sample word and fade ends
     - ``dsp_clk``
     - 128
     - 123
     - 5 (1)
     - 0.161
     - 0.060
     - 0.071
     - 0.189
   * - rx front
     - ``conv_clk``
     - 1,444
     - 990
     - 9 (8)
     - 1.110
     - 0.350
     - 0.421
     - 0.507
   * - tx back
     - ``conv_clk``
     - 1,205
     - 668
     - 6 (4)
     - 0.936
     - 0.294
     - 0.356
     - 0.337
   * - Band scanner
     - ``dsp_clk``
     - 844
     - 707
     - 275 (16)
     - 1.179
     - 0.417
     - 0.481
     - 0.687
   * - Management unit
     - ``mgmt_clk``
     - 1,099
     - 1,074
     - 82 (20)
     - 0.331
     - 0.119
     - 0.155
     - 0.393
   * - rx FIFO and overflow event
     - ``conv_clk``, ``dsp_clk``
     - 339
     - 305
     - 11 (10)
     - 0.211
     - 0.090
     - 0.116
     - 0.243
   * - tx FIFO
     - ``dsp_clk``, ``conv_clk``
     - 635
     - 596
     - 18 (18)
     - 0.763
     - 0.300
     - 0.344
     - 1.032
   * - Dsp register bank (``u_dsp_regs``)
     - ``dsp_clk``
     - 515
     - 475
     - 51 (17)
     - 0.684
     - 0.253
     - 0.293
     - 0.738
   * - Arrival
     - ``dsp_clk``
     - 45
     - 44
     - 2 (1)
     - 0.065
     - 0.024
     - 0.028
     - 0.066
   * - Carrier sum
     - ``dsp_clk``
     - 37
     - 36
     - 1 (1)
     - 0.051
     - 0.018
     - 0.021
     - 0.057
   * - Clock controllers
     - all three
     - 16
     - 0
     - 0
     - 0.012
     - 0.007
     - 0.007
     - 0
   * - Reset synchronizers and unit resets
     - all three
     - 20
     - 0
     - 0
     - 0.020
     - 0.011
     - 0.015
     - 0
   * - Block
     -
     - 14,419
     - 10,491
     - 636 (216)
     - 17.745
     - 5.873
     - 6.869
     - 13.038

Source: ``build/breakdown/units.csv``. The tree column leaves out the SRAM
clock buffers (0.124 mW), so it adds up to 6.869 of the 6.993 mW. The
FIFO rows hold both sides, and their memory words sit on the write clock
(``conv_clk`` for rx, ``dsp_clk`` for tx).

The three carrier paths differ by less than 5% in every figure, and their
load rates are equal except for the tracking correction, which carrier 0
does not use on the workload. The decimators of carriers 1 and 2 have one
register fewer, because synthesis dropped their unused ``out_valid``.

.. list-table:: Carrier paths, carriers 0 / 1 / 2
   :header-rows: 1

   * - Part
     - Registers
     - On an enable
     - Banks (8 or more)
     - Sequential (uW)
     - Clock, leaf (uW)
     - Saving (uW)
   * - NCO
     - 32
     - 32
     - 1 (1)
     - 44.7 / 44.2 / 44.6
     - 15.5 / 15.8 / 15.9
     - 50.6 / 50.9 / 51.0
   * - Mixer with its schedule
     - 255
     - 151
     - 6 (5)
     - 490.2 / 484.7 / 474.1
     - 125.2 / 126.3 / 125.4
     - 177.2 / 177.7 / 176.8
   * - CIC decimator
     - 664 / 663 / 663
     - 653
     - 12 (12)
     - 868.7 / 866.3 / 866.5
     - 322.8 / 320.5 / 321.0
     - 1,089.9 / 1,088.0 / 1,088.6
   * - CIC interpolator
     - 607
     - 593
     - 13 (12)
     - 791.0 / 789.5 / 791.8
     - 297.8 / 295.1 / 296.8
     - 980.8 / 978.6 / 979.9
   * - Tracking loop
     - 328
     - 126
     - 2 (2)
     - 431.4 / 434.6 / 434.0
     - 155.8 / 157.0 / 162.5
     - 222.2 / 219.1 / 220.9
   * - Filter output store
     - 76
     - 76
     - 5 (2)
     - 94.0 / 93.9 / 93.8
     - 36.4 / 36.3 / 36.4
     - 125.9 / 125.9 / 125.9
   * - One carrier path
     - 1,962 / 1,961 / 1,961
     - 1,631
     - 39 (34)
     - 2,720 / 2,713 / 2,705
     - 954 / 951 / 958
     - 2,647 / 2,640 / 2,643

Banks
-----

The tables give the banks of 8 registers or more in the large units, with
the loads per 1,000 cycles of the bank's clock and the saving of one gate
on that bank. "Count" is the number of banks of that kind. All 636 banks
stand in ``build/breakdown/banks.csv``.

.. list-table:: Carrier path, each carrier (``dsp_clk``)
   :header-rows: 1

   * - Bank
     - Width
     - Count
     - Loads per 1,000
     - Saving each (uW)
   * - NCO ``phase``
     - 32
     - 1
     - 104.2
     - 50.6
   * - Mixer held operands (``held_i``, ``held_q``, ``held_theta``, ``held_remix``)
     - 47
     - 1
     - 204.7
     - 67.5
   * - Mixer output (``out_i``, ``out_q``, ``done_remix``)
     - 37
     - 1
     - 206.5
     - 52.4
   * - Mixer accumulator ``sum``
     - 35
     - 1
     - 716.2
     - 16.5
   * - Mixer ``partial_i``
     - 18
     - 1
     - 204.6
     - 24.6
   * - Mixer schedule (``theta_held``, ``strobe_held``)
     - 11
     - 1
     - 104.2
     - 16.3
   * - Decimator integrator 0 with ``strobe_held``
     - 57
     - 1
     - 104.2
     - 92.4
   * - Decimator integrators 1 to 4
     - 56
     - 4
     - 104.2
     - 90.5
   * - Decimator comb ``carry``
     - 56
     - 1
     - 129.8
     - 87.4
   * - Decimator comb delays
     - 56
     - 5
     - 27.5
     - 97.3
   * - Decimator output
     - 36
     - 1
     - 27.5
     - 61.7
   * - Interpolator comb ``carry``
     - 46
     - 1
     - 129.8
     - 71.9
   * - Interpolator comb delays
     - 46
     - 5
     - 27.5
     - 80.4
   * - Interpolator integrators
     - 56
     - 5
     - 104.2
     - 90.0
   * - Interpolator output
     - 36
     - 1
     - 104.2
     - 56.9
   * - Tracking frame capture (``now``, ``last``, ``shift``, ``limit``)
     - 94
     - 1
     - 27.5
     - 165.2
   * - Tracking ``corr``, carriers 1 and 2 (carrier 0 tracks off)
     - 32
     - 1
     - 27.5 (1.9)
     - 55.5 (57.0)
   * - Filter output slots (``store_i``, ``store_q``)
     - 36
     - 2
     - 12.8
     - 63.0

.. list-table:: Engine (``dsp_clk``)
   :header-rows: 1

   * - Bank
     - Width
     - Count
     - Loads per 1,000
     - Saving each (uW)
   * - Sample word, one carrier's slice
     - 36
     - 3
     - 27.5
     - 62.9
   * - Lane ``rounded``, both parts
     - 50
     - 3
     - 25.6
     - 87.0
   * - Lane ``result``, both parts
     - 36
     - 3
     - 27.5
     - 61.9
   * - Port ``sram_write_data``
     - 32
     - 3
     - 0.5
     - 57.1
   * - Port load request (``load_value``, ``load_index``, ``load_preset``)
     - 24
     - 3
     - 0.5
     - 42.5
   * - Port frame parameters
     - 13
     - 3
     - 27.5
     - 21.3
   * - Port ``fade_alpha``, ``fade_final``
     - 10
     - 3
     - 1.9
     - 16.6

.. list-table:: Converter side
   :header-rows: 1

   * - Bank
     - Clock
     - Width
     - Count
     - Loads per 1,000
     - Saving each (uW)
   * - rx front HB1 odd taps (``odd_i``, ``odd_q``)
     - ``conv_clk``
     - 192
     - 1
     - 539.3
     - 73.2
   * - rx front HB1 even taps (``even_i``, ``even_q``)
     - ``conv_clk``
     - 112
     - 1
     - 539.3
     - 42.4
   * - rx front HB2 ``hb2_odd_i``, ``hb2_odd_q``
     - ``conv_clk``
     - 216
     - 2
     - 308.9
     - 124.3
   * - rx front HB2 ``hb2_even_i``, ``hb2_even_q``
     - ``conv_clk``
     - 108
     - 2
     - 309.0
     - 61.7
   * - rx front ``y2_i``, ``y2_q``
     - ``conv_clk``
     - 18
     - 2
     - 309.0
     - 9.7
   * - rx FIFO word
     - ``conv_clk``
     - 36
     - 8
     - 28.8
     - 28.6
   * - rx FIFO pointers, write and read side
     - both
     - 8
     - 2
     - 308.7, 180.8
     - 4.0, 10.4
   * - tx FIFO word
     - ``dsp_clk``
     - 36
     - 16
     - 6.4
     - 63.3
   * - tx FIFO pointers, write and read side
     - both
     - 10
     - 2
     - 180.8, 308.4
     - 13.5, 5.1
   * - tx back HB3 line (``line_i``, ``line_q``)
     - ``conv_clk``
     - 432
     - 1
     - 308.5
     - 249.9
   * - tx back HB4 ``z1_i``, ``z1_q``
     - ``conv_clk``
     - 108
     - 2
     - 539.3
     - 41.1
   * - tx back ``held_i``
     - ``conv_clk``
     - 16
     - 1
     - 540.3
     - 5.5

.. list-table:: Scanner, management and register bank
   :header-rows: 1

   * - Bank
     - Clock
     - Width
     - Count
     - Loads per 1,000
     - Saving each (uW)
   * - Scanner block sums (``sum_i``, ``sum_q``)
     - ``dsp_clk``
     - 52
     - 1
     - 104.2
     - 84.0
   * - Scanner squarer (``multiplicand``, ``multiplier_bits``)
     - ``dsp_clk``
     - 54
     - 1
     - 236.2
     - 74.0
   * - Scanner map write (``write_address``, ``write_data``)
     - ``dsp_clk``
     - 40
     - 1
     - 6.4
     - 70.6
   * - Scanner ``power_sum``
     - ``dsp_clk``
     - 36
     - 1
     - 81.5
     - 59.0
   * - Scanner mixer, held operands and output
     - ``dsp_clk``
     - 47, 37
     - 2
     - 102.3, 104.2
     - 76.1, 59.1
   * - Scanner ``active_map``, one bit each
     - ``dsp_clk``
     - 1
     - 256
     - 1.9
     - not gated
   * - Management ``buffer``
     - ``mgmt_clk``
     - 512
     - 1
     - 26.3
     - 204.3
   * - Management master copy (``master_fcw``, ``master_limit``, ``master_threshold``)
     - ``mgmt_clk``
     - 32
     - 7
     - 2.1
     - 12.7
   * - Management request (``req_address``, ``req_data``, ``req_op``, ``req_toggle``)
     - ``mgmt_clk``
     - 46
     - 1
     - 15.9
     - 18.3
   * - Register bank ``fcw`` of a carrier
     - ``dsp_clk``
     - 32
     - 3
     - 1.9
     - 56.9
   * - Register bank ``step_limit`` and ``fade_limit`` of a carrier
     - ``dsp_clk``
     - 32
     - 3
     - 1.9
     - 56.7
   * - Register bank ``threshold``
     - ``dsp_clk``
     - 32
     - 1
     - 1.9
     - 56.5
   * - Register bank request capture (``address``, ``data``, ``op``, ``served_level``)
     - ``dsp_clk``
     - 46
     - 1
     - 3.2
     - 82.2
   * - Register bank answer (``ack_data``, ``ack_status``) and ``result_data``
     - ``dsp_clk``
     - 34, 32
     - 2
     - 4.8, 4.5
     - 61.0, 56.9

Configuration registers load almost only in reset (114 of 60,145 cycles),
so they are the cheapest banks to gate and save nearly all their clock
power.

Gating
------

We rank the banks by their registers times the share of cycles without a
load times the clock power of one register (clock pin and leaf), which is
the ``worth_uw`` column of ``banks.csv``. The CIC filters lead with
6.21 mW over 72 banks in the three carriers, then the tx FIFO words with
1.01 mW over 16 banks, the HB3 line (0.25 mW) and the management buffer
(0.20 mW). We recommend one gate per bank that shares exactly one enable,
and no gate for a bank of fewer than 8 registers:

- 216 gates over 9,948 registers: 174 on ``dsp_clk``, 22 on ``conv_clk``
  and 20 on ``mgmt_clk``.
- The gate enable is the bank's load condition or its synchronous reset,
  since the reset loads these registers too, and the enable multiplexer
  goes away.
- 157 banks of 32 to 63 registers give 10.5 mW of the saving, 14 banks of
  64 or more give 1.7 mW, and 45 banks of 8 to 31 give 0.8 mW.
- The management ``buffer`` (512) and the HB3 line (432) get one enable
  each, and need a buffer tree below the gate or cloned gates.
- The 420 banks under 8 registers hold 543 registers worth 0.81 mW in
  all. The scanner's ``active_map`` is 0.47 mW of that, as 256 one-bit
  banks. A gate per 32-bit word of it, on ``power_ready`` and
  ``power_bin[7:5]``, with each bit's select kept, would recover most of
  it, but it falls outside the rule and is not counted.

For each gated bank the estimate takes, in every cycle without a load, the
clock pin power of its registers and their leaf share, and charges one
gate in every cycle. The gate's cost is the measured power of the
controllers' ICGx2 with its enable high (1.44 fJ a cycle, 1.59 uW on
``dsp_clk``).

.. list-table:: Cell power on the workload at TT (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Gated, expected
     - Gated, clock pins only
   * - Sequential
     - 17.74
     - 7.99
     - 7.99
   * - Clock
     - 6.99
     - 3.71
     - 7.29
   * - Combinational
     - 8.38
     - 8.38
     - 8.38
   * - Cells
     - 33.12
     - 20.08
     - 23.66
   * - Margin to 26.5
     - -6.62
     - +6.42
     - +2.84

We expect a saving of 13.0 mW and at least 9.5 mW, so the target holds
with 6.4 mW to spare, and with 2.8 mW if no leaf clock power comes back.
The clock pin part (9.76 mW) follows from counted loads and measured
energies, and carries only the error of the sign-off power model. The leaf
part (3.58 mW) assumes that each gated bank gets leaf nets of its own
below its gate, with today's power per register. A tree that keeps some
leaf buffers above the gates recovers less, and the range covers none to
all of it. The gates cost 0.30 mW, taken with the enable high in every
cycle, and the load they add to the upper tree is not counted.

Not counted and not checked
---------------------------

- No netlist or layout with gates was built, and no power run was made
  on one. The figures are estimated from release 1.0's power run.
- The enable multiplexers that the gates replace stay in the
  combinational figure, and the upper tree (0.94 mW) is left as it is.
- Without the multiplexer a register's D follows its next-state logic and
  may toggle more. For the 9,948 gated registers the data-dependent part
  of internal power is about 0.25 mW today (1.363 against 1.338 uW a
  register on ``dsp_clk``), so this moves the estimate by a fraction of
  that.
- 3,928 registers load every cycle (6.29 mW sequential) and are not in
  the estimate. The engine lanes (1,104 registers, 2.37 mW) work 33 of
  about 39 cycles a frame, and the tracking pipelines (606, 0.82 mW) some
  6 of 39. Gating them needs a new enable in the RTL.
- Scan shift must keep every gate open, and the gates must be timed at SS
  and FF. Neither is part of this breakdown.
- Only the workload was measured, with seed 1. Activity comes from a run
  without cell delays, so glitch power is left out, as in the sign-off
  power check.
