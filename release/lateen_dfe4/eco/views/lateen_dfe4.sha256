# Written by make release-views (also make views) from the final layout.
# Check from the project's root with sha256sum -c.
5cea0dec40f4afacfe631fb24e4066ea5545b2233b0e7167cf43cdba3875ba1c  build/lateen_dfe4/eco/request_error/views/lateen_dfe4.gds
d5c0d7c7acaac89f0ecd69e68097c4e2c1eeeb74157a242450b8966809ddcc72  build/lateen_dfe4/eco/request_error/views/lateen_dfe4.gds.gz
7906ffe7b64b934027f6be719d1067a2e7c16b1b3675c585ddcc6c2039a8f4e6  build/lateen_dfe4/eco/request_error/views/lateen_dfe4.v
50b12d4ccfa3e79863cd7a7ba6998269b78d2f81996bb682d008396c8a77dd50  build/lateen_dfe4/eco/request_error/views/lateen_dfe4_typical.spef
837f92b9044f7450f04873fb9bb025a8fa5b45f71211c4663b3bb6cb1d747e18  build/lateen_dfe4/eco/request_error/5_final.def
