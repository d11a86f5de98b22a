DESIGN_JSON := design.json
BUILD_DIR   := build
DOC_DIR     := doc
RELEASE_DIR := release
# The layout is closed at the 1,228.80 MHz grade and signed off at both; the SDC views are written per grade.
DSP_GRADE   ?= 1229
VIEW_GRADES := 1106 1229
SIGNOFF_CONFIGS := signoff/lateen_dfe_1229.toml signoff/lateen_dfe.toml
