DESIGN_JSON := designs/lateen_dfe4.json
BUILD_DIR   := build/lateen_dfe4
