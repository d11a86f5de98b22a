# Written by make eco-summary from the ECO layout, final DEF 837f92b9044f.
edits: 61 pin moves (60 connect, 1 disconnect), 16 use, 2 clock_as, 2 builds, 2 chain_insert
spare               master                         group  x um     y um     joins  nearest um
spare_g47_xnor0     XNOR2x2_ASAP7_75t_R               47   170.48   114.75      9       8.0
spare_g47_nand0     NAND2x1_ASAP7_75t_R               47   170.75   112.32     47       4.5
spare_g47_nand1     NAND2x1_ASAP7_75t_R               47   172.31   112.86      7      12.3
spare_g47_oai0      OAI22x1_ASAP7_75t_R               47   169.67   112.32      7       8.5
spare_g47_nor0      NOR2x1_ASAP7_75t_R                47   169.45   112.86      0    spares
spare_g47_nor1      NOR2x1_ASAP7_75t_R                47   169.29   113.40      0    spares
spare_g47_oai1      OAI22x1_ASAP7_75t_R               47   171.67   112.05      0    spares
spare_g47_inv0      INVx1_ASAP7_75t_R                 47   170.69   113.40      0    spares
spare_g47_flop0     SDFHx1_ASAP7_75t_R                47   169.13   113.67     17       2.1
spare_g47_aoi0      AOI21x1_ASAP7_75t_R               47   170.91   113.13     12      10.0
spare_g47_inv1      INVx1_ASAP7_75t_R                 47   170.91   112.86      0    spares
spare_g47_aoi1      AOI21x1_ASAP7_75t_R               47   171.45   114.21     40       5.0
spare_g47_flop1     SDFHx1_ASAP7_75t_R                47   171.23   114.48     20       7.1
spare_g38_nor0      NOR2x1_ASAP7_75t_R                38   171.94    90.18      5      13.3
spare_g38_inv0      INVx1_ASAP7_75t_R                 38   169.99    88.56      1      18.0
spare_g38_nor1      NOR2x1_ASAP7_75t_R                38   169.24    87.75      2      23.8
spares by kind: 2 aoi, 2 flop, 3 inv, 2 nand, 4 nor, 2 oai, 1 xnor
spares by group: group 38: 3, group 47: 13
nets: 16 new, 22 reconnected, 1 removed; wire on them 390.9 -> 644.4 um (+253.4); layers M1 M2 M3 M4 M5 M6 M7
