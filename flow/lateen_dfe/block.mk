DESIGN_JSON := design.json
BUILD_DIR   := build
