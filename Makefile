# Foraker-ELA build

.DEFAULT_GOAL := all

TOP := foraker_ela
BUILD := build

include $(sort $(wildcard tools/*.mk flow/*.mk model/*.mk formal/*.mk))
