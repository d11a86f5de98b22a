DESIGN_JSON := designs/lateen_dfe4.json
BUILD_DIR   := build/lateen_dfe4
DOC_DIR     := doc/lateen_dfe4
RELEASE_DIR := release/lateen_dfe4
# One grade, 1,105.92 MHz, for the layout and its views.
DSP_GRADE   ?= 1106
VIEW_GRADES :=
SIGNOFF_CONFIGS := signoff/lateen_dfe4.toml
