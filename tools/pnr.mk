# place and route tool
PNR_EXE ?= $(shell command -v laypnr)
