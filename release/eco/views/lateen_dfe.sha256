# Written by make release-views (also make views) from the final layout.
# Check from the project's root with sha256sum -c.
3ee37833844e6f60e75ba507f3ff3f850425863a1a3f1a54e77d6f5a748bdb98  build/eco/request_error/views/lateen_dfe.gds
49be82dd2118f19f8fbe5eafcd32e38f4f22f073f1de99feaebdde7409074b2a  build/eco/request_error/views/lateen_dfe.gds.gz
63e4b1892aafd984368cbb103aa5d75dd22722282953b007c41c300ebaf04eb5  build/eco/request_error/views/lateen_dfe.v
17b5c964e762aa188f2594a4d8d8388d9e9e65ac5f459f5913ca9bcf66bfdd24  build/eco/request_error/views/lateen_dfe_typical.spef
9d1bd2ad458b38ebde341be28af2f4ec1022580cae6db5f716a0ea68136ade95  build/eco/request_error/5_final.def
