# Written by make eco-summary from the ECO layout, final DEF 9d1bd2ad458b.
edits: 62 pin moves (61 connect, 1 disconnect), 17 use, 2 clock_as, 2 builds, 2 chain_insert
spare               master                         group  x um     y um     joins  nearest um
spare_g43_xnor0     XNOR2x2_ASAP7_75t_R               43   172.37   105.03     10       6.8
spare_g43_nand0     NAND2x1_ASAP7_75t_R               43   173.07   105.84     38       6.3
spare_g43_nand1     NAND2x1_ASAP7_75t_R               43   172.26   105.57      9       9.2
spare_g43_oai0      OAI22x1_ASAP7_75t_R               43   172.80   106.11      7       8.4
spare_g43_nor0      NOR2x1_ASAP7_75t_R                43   173.23   106.38      0    spares
spare_g43_nor1      NOR2x1_ASAP7_75t_R                43   171.94   104.49      0    spares
spare_g43_oai1      OAI22x1_ASAP7_75t_R               43   174.64   104.76      0    spares
spare_g43_inv0      INVx1_ASAP7_75t_R                 43   173.29   105.03      0    spares
spare_g43_flop0     SDFHx1_ASAP7_75t_R                43   171.13   103.41     37       3.9
spare_g42_aoi0      AOI21x1_ASAP7_75t_R               42   150.17   106.11     12       8.6
spare_g42_inv0      INVx1_ASAP7_75t_R                 42   149.58   104.49      0    spares
spare_g42_aoi1      AOI21x1_ASAP7_75t_R               42   151.79   104.22     22       5.7
spare_g42_flop0     SDFHx1_ASAP7_75t_R                42   149.20   105.30     19       7.0
spare_g42_nor0      NOR2x1_ASAP7_75t_R                42   151.79   104.49      4       5.3
spare_g42_inv1      INVx1_ASAP7_75t_R                 42   150.71   106.11      0    spares
spare_g42_inv2      INVx1_ASAP7_75t_R                 42   149.53   104.22      2      15.7
spare_g42_nand0     NAND2x1_ASAP7_75t_R               42   151.09   105.30      1      16.2
spares by kind: 2 aoi, 2 flop, 4 inv, 3 nand, 3 nor, 2 oai, 1 xnor
spares by group: group 42: 8, group 43: 9
nets: 17 new, 22 reconnected, 1 removed; wire on them 347.3 -> 571.5 um (+224.1); layers M1 M2 M3 M4 M5 M6
