include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_bad.mk
export PLACE_DENSITY = 0.65
