Run 017: reordered layout signed off
====================================

Run 017 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` at
commit ``5af4bba`` on the layout of run 016's trial D (final DEF
``a580b0899af0``), 36 minutes::

   PASS  rtl          7 of 7 items passed, 1385 s
   PASS  slack        63 of 63 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1813 s
   PASS  ir           2 of 2 items passed, 1728 s
   SIGNOFF PASS lateen_dfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final netlist was proved equal to the RTL (EQUIVALENT, exit 0), and
every own check passed: the gated decimator unit test, the controllers on
the zero-delay netlists and with the routed delays at SS and FF, the
four-state reset, the scan shift through all 8 chains on the final netlist
with the final order and on the placed netlist with the placement order,
the clock check at every corner, the hold buffer count, the Vt share, the
floorplan targets on the final DEF and the flattened mode SDCs. The record
check wrote ``runs/signoff.csv`` again.

Hold
----

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.1, hold at SS / FF / TT (ps)
     - Release 1.2, hold at SS / FF / TT (ps)
   * - ``func``, ``capture``
     - +42.9 / +16.1 / +29.4
     - +41.6 / +13.7 / +26.5
   * - ``shift``
     - +39.4 / +13.5 / +22.2
     - +35.2 / +13.1 / +20.0

The worst ends at FF are now an SRAM address pin in ``func``
(``u_scanner.u_pmap.u_macro/addr_in[2]``, +13.7 ps) and a Gray pointer
into its synchronizer in ``shift`` (``u_tx_fifo.u_wr_pointer.stage[0][0]``,
+13.1 ps), no longer ``test_si[2]``. Setup at SS is +35.6 ps (release 1.1
+33.7 ps).

``make hold-trace`` on this layout::

   netlist build/flow/5_final.v: 1164 hold buffers, 906 chains, 939 final loads
     SRAM input pins            18         11
     SI only                   448        441
     SI and other logic         13         18
     D pins only (flop D)      421        262
     other logic               264        207
     needed by any sign-off mode      436      0    14       12         9     234    167
     margin only                      728      0     4      436         4     187     97

In ``shift`` the two-domain class keeps 96 buffers on 48 paths (mean skew
49.9 ps at FF), mostly the management requests into the dsp registers and
the FIFO words and pointers between the dsp and conv trees. No tree was
changed for them.

``make hold-loss`` on this layout, the margins measured again::

   class       placement: ends  worst    p99 median  global route: ends  worst    p99 median  worst extracted
   port                     34    1.9   -0.4   -2.0                  35    6.9    3.3    1.2             17.1
   sram                    213   11.7    6.7    0.6                 263    4.5    3.4   -2.6             14.8
   crossing                138   10.2    5.2    0.6                 142    9.3    6.9   -0.3             11.9
   si_link                8707    9.6    2.1   -0.0                8929    9.0    1.7   -0.1             13.8
   data                   1058    9.2    4.3   -0.0                1188    5.4    4.5   -0.6             16.9

Both worst losses (11.7 and 9.3 ps) stay inside their margins (19.2 and
10.7 ps). From the router's extracted slack to sign-off's, the worst hold
at FF moved by +0.1 ps in ``func`` (13.8 to 13.7 ps) and -1.2 ps in
``shift`` (11.9 to 13.1 ps), inside the ECO's 0.6 ps.

Timers
------

The router's timer reads the flow's SPEF, which the router extracted. The
sign-off command extracts the layout itself (OpenRCX with the platform's
rules) and times it in OpenSTA. Port delays in both count from the register
that the SDC's clock-arrival procedure picks, which each timer works out on
its own. On release 1.1, ``test_si[2]`` in ``shift`` at FF read +9.8 ps in
the router's timer (``release/reports/timing.txt``) and +13.5 ps at
sign-off. The router's timer with sign-off's FF SPEF read +12.5 ps, so 2.7
ps come from the extraction (the port net's wire delay is 6.8 ps in the
flow's SPEF and 9.1 ps in sign-off's) and 1.0 ps from the timer and its
port-delay reading. On this layout the same swap moved the worst hold in
``shift`` at FF from +11.9 to +13.2 ps (sign-off +13.1 ps).

DRC draws
---------

The DRC check drew 58 of the die's 288 windows in this run. Two more runs
of the check alone drew others, each clean::

   signoff run signoff/lateen_dfe.toml --only drc --seed 2 -j 4 --out build/signoff_drc2   PASS, 58 windows, 924 s
   signoff run signoff/lateen_dfe.toml --only drc --seed 3 -j 4 --out build/signoff_drc3   PASS, 58 windows, 761 s

The three draws hold up to 174 windows. How far they overlap was not
worked out.

Release 1.1 (run 013) against release 1.2 (run 017):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Hold buffers, final netlist
     - 6,677
     - 1,164
   * - Placed cells
     - 77,357
     - 71,483
   * - Cell area placed / utilization
     - 11,920.1 um2 / 63.4%
     - 11,457.8 um2 / 61.6%
   * - Cell power at TT: clock / sequential / combinational
     - 4.37 / 9.03 / 8.10 mW (21.49)
     - 4.38 / 9.05 / 7.85 mW (21.29)
   * - Setup at SS / hold at FF, worst over modes
     - +33.7 / +13.5 ps
     - +35.6 / +13.1 ps
   * - Insertion ``dsp_clk`` / ``conv_clk`` at SS
     - 369.3 / 359.5 ps
     - 367.3 / 358.6 ps
   * - Skew ``dsp_clk`` / ``conv_clk`` at SS
     - 65.6 / 17.1 ps
     - 65.0 / 17.2 ps
   * - Clock-gating slack, setup SS / hold FF
     - +142.2 / +82.6 ps
     - +142.1 / +83.0 ps
   * - Wire length
     - 333.9 mm
     - 342.6 mm
   * - IR drop VDD / VSS
     - 0.93% / 0.87%
     - 0.93% / 0.87%
   * - SLVT share
     - 0.9%
     - 1.2%

The wire length grew 2.6% although the scan links are 1.6 mm shorter, and
its cause was not traced. Not checked here: a rebuild from a clean checkout, which the
release run gives.
