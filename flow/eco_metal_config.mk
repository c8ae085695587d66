include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# metal-only ECO (eco_metal*.tcl): the release's settings, finished from the ECO's database
