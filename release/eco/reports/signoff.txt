Sign-off excerpts

Layout 9d1bd2ad458b (SHA-256 of 5_final.def in the sign-off's inputs), commit 04f5b6e (run 038).

Every figure below is taken from the sign-off command's report (version 1.6d), whose
verdict was PASS. Checks left out of that run: none.

Slack
-----

Status pass. Times in ps.

mode     corner  setup WNS  hold WNS
func     SS           28.4      34.3
func     FF          413.8      11.1
func     TT          281.4      21.8
shift    SS          753.5      34.3
shift    FF          821.2      11.1
shift    TT          797.8      21.8
capture  SS           28.4      34.3
capture  FF          413.8      11.1
capture  TT          281.4      21.8

IR drop
-------

Status pass. Notes of the check:

- static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9

rail  drop %  limit %  drop mV  worst at                           x um    y um
VDD     0.93        3      6.5  u_engine.g_coef[0].u_coef.u_macro  6.34   46.56
VSS     0.87        3     6.09  u_engine.g_coef[1].u_coef.u_macro  28.7  46.176

Power
-----

Status pass. On the bench run test=workload, mode func, corner TT, over 54385 ns.

group             mW
clock           4.41
sequential      9.09
combinational   7.77
macro          56.69
pad             0.00
total          77.96

Of the cells' power: internal 30.95 mW, switching 8.20 mW, leakage 0.81 mW.

Notes of the check:

- activity comes from a run without cell delays, so glitch power is left out
- the power of fakeram7_256x32, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

DRC
---

Status pass, 0 violations judged.

item       status  result
gds/wires  pass    0 wires, vias or pins of the database are missing from the GDS
gds/cells  pass    0 cells differ between the GDS and the database
deck       pass    ran 258 rules; markers in /var/cache/lateen/s22/so/rel_dfe_eco/drc/violations.txt

Notes of the check:

- black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256
- the deck ran on 58 of the die's 288 windows; --seed draws others
- 73543 markers lie in 15 rules that stock blocks break too, and are not judged

Markers by rule:

rule          markers
LIG.LISD.S.7      118
LIG.S.4-5        3470
LIG.SDT.S.8         4
M1.S.2           3485
M4.S.3            108
M4.S.4             51
M4.S.5            981
M5.S.5            102
V0.S.1            109
V1.S.4              8
V2.M3.AUX.2     12279
V4.M5.AUX.2     25477
V5.M6.AUX.2      6525
V6.M7.AUX.2      9150
V7.M8.AUX.2     11676

Routing
-------

Status pass, 0 router violations.

item              status  result
inside            pass    0 signal nets have a wire or pin wholly outside the die
opens             pass    0 of 75745 signal nets open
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
opens      pass    0 of 75747 nets open

Notes of the check:

- black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256
- asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
