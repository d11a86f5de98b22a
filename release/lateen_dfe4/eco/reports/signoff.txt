Sign-off excerpts

Layout 837f92b9044f (SHA-256 of 5_final.def in the sign-off's inputs), commit 04f5b6e (run 039).

Every figure below is taken from the sign-off command's report (version 1.6d), whose
verdict was PASS. Checks left out of that run: none.

Slack
-----

Status pass. Times in ps.

mode     corner  setup WNS  hold WNS
func     SS           16.8      35.3
func     FF          407.0       9.4
func     TT          276.1      23.3
shift    SS          756.0      35.3
shift    FF          822.2       9.4
shift    TT          799.2      23.3
capture  SS           16.8      35.3
capture  FF          407.0       9.4
capture  TT          276.1      23.3

IR drop
-------

Status pass. Notes of the check:

- static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 15 pin shapes on M9

rail  drop %  limit %  drop mV  worst at                                   x um     y um
VDD     0.96        3     6.71  u_dfe.u_engine.g_coef[0].u_coef.u_macro    6.34   56.016
VSS     0.85        3     5.93  u_dfe.u_engine.u_dline0.u_macro          18.785  101.952

Power
-----

Status pass. On the bench run test=workload, mode func, corner TT, over 56025 ns.

group             mW
clock           5.55
sequential     11.20
combinational   9.76
macro          64.83
pad             0.00
total          91.34

Of the cells' power: internal 37.09 mW, switching 10.29 mW, leakage 0.96 mW.

Notes of the check:

- activity comes from a run without cell delays, so glitch power is left out
- the power of fakeram7_256x32, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

DRC
---

Status pass, 0 violations judged.

item       status  result
gds/wires  pass    0 wires, vias or pins of the database are missing from the GDS
gds/cells  pass    0 cells differ between the GDS and the database
deck       pass    ran 258 rules; markers in /var/cache/lateen/s22/so/rel_dfe4_eco/drc/violations.txt

Notes of the check:

- black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256
- the deck ran on 68 of the die's 338 windows; --seed draws others
- 90465 markers lie in 14 rules that stock blocks break too, and are not judged

Markers by rule:

rule             markers
GATE.ACTIVE.S.4        1
LIG.LISD.S.7         394
LIG.S.4-5           4607
M1.S.2              4599
M4.S.3               145
M4.S.4                55
M4.S.5              1041
M5.S.5               132
V0.S.1               198
V2.M3.AUX.2        15628
V4.M5.AUX.2        31273
V5.M6.AUX.2         7274
V6.M7.AUX.2        10934
V7.M8.AUX.2        14184

Routing
-------

Status pass, 0 router violations.

item              status  result
inside            pass    0 signal nets have a wire or pin wholly outside the die
opens             pass    0 of 93595 signal nets open
rules             pass    0 violations
shorts            pass    0 shorts
top_layer         pass    0 nets above M7
top_supply_layer  pass    0 nets above M9

LVS
---

Status pass.

item       status  result
gds/wires  pass    0 wires, vias or pins of the database are missing from the GDS
gds/cells  pass    0 cells differ between the GDS and the database
wells      pass    0 n-wells reach no tap (fill every row)
devices    pass    0 shapes on device layers are drawn over the cells
ports      pass    0 of 162 ports lack their label on their pin
shorts     pass    0 shorts
opens      pass    0 of 93597 nets open

Notes of the check:

- black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256
- asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
