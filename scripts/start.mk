# the base outline's die, rows and pins as delivered, the start that the
# sign-off's frozen check holds a new base layout to

START_DIR ?= build/start
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: start-def

start-def: $(START_DIR)/qujing_base.def

$(START_DIR)/qujing_base.def: scripts/start_def.py doc/pins.rst flow/config.mk
	@mkdir -p $(@D)
	python3 scripts/start_def.py --pins doc/pins.rst --config flow/config.mk \
	  --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef --cell-lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --out $@
