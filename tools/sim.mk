# Simulator commands for the project's own simulations (Poppy)

POPPY ?= poppy
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_DIR := build/reset_x

# $(1) log, $(2) extra plusargs
define run_reset_x
	mkdir -p $(RESET_X_DIR)
	$(POPPY) sim $(RTL_FILES) rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x128.v $(STDCELL_MODELS) \
	  tests/reset_x/hosta_gpe_reset_x_tb.sv --top hosta_gpe_reset_x_tb --seed 1 $(2) > $(1) 2>&1
endef
