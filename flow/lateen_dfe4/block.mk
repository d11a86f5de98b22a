DESIGN_JSON := designs/lateen_dfe4.json
BUILD_DIR   := build/lateen_dfe4
DOC_DIR     := doc/lateen_dfe4
RELEASE_DIR := release/lateen_dfe4
