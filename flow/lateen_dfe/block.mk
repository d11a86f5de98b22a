DESIGN_JSON := design.json
BUILD_DIR   := build
DOC_DIR     := doc
RELEASE_DIR := release
