ifndef SIM_CHECK
include tools/tools.mk
endif
ifndef PLATFORM_DIR
include flow/common/platform.mk
endif

CONFIG_SYNC_RTL ?= rtl
CONFIG_SYNC_WORK ?= build/config_sync
CONFIG_SYNC_SECONDS := 300
CONFIG_SYNC_FILES := fernie_pkg.sv reset_sync.sv sync_cell.sv reset_control.sv config_sync.sv
CONFIG_SYNC_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

.PHONY: config-sync config-sync-case
.DELETE_ON_ERROR:

# Runs the crossing bench on the RTL in folder $(1), shows its result lines and keeps its exit status beside the log
# in folder $(2).
define config_sync_run
	@mkdir -p $(2)
	@test -n "$(CONFIG_SYNC_MODELS)" || { echo "FAIL no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@start=$$(date +%s); \
	timeout $(CONFIG_SYNC_SECONDS) $(SIM_CHECK) $(SIM_ROOT) config_sync_tb tb/config_sync_tb.sv \
	    $(addprefix $(1)/,$(CONFIG_SYNC_FILES)) $(CONFIG_SYNC_MODELS) > $(2)/config_sync_tb.log 2>&1; \
	status=$$?; echo $$status > $(2)/config_sync_tb.status; \
	grep -E "^(COUNTER|configuration|fetches|response|CONFIG SYNC)" $(2)/config_sync_tb.log || tail -20 $(2)/config_sync_tb.log; \
	if [ $$status -eq 124 ]; then echo "FAIL config_sync_tb ran past $(CONFIG_SYNC_SECONDS) s"; fi; \
	echo "config_sync_tb: exit status $$status, $$(( $$(date +%s) - start )) s"
endef

# CONFIGURATION CROSSING AGAINST CLK RESETS
config-sync: tb/config_sync_tb.sv
	$(call config_sync_run,$(CONFIG_SYNC_RTL),$(CONFIG_SYNC_WORK))
	@test "$$(cat $(CONFIG_SYNC_WORK)/config_sync_tb.status)" = 0 \
	    && grep -q "^CONFIG SYNC PASS" $(CONFIG_SYNC_WORK)/config_sync_tb.log

# The case takes the request rule back to answering a request that is still high after a clk reset, which
# rewrites the response while the pclk side may sample it. The bench must fail there, on the stability check.
CONFIG_SYNC_CASE := $(CONFIG_SYNC_WORK)/case

config-sync-case: tb/config_sync_retake.patch tb/config_sync_tb.sv
	@rm -rf $(CONFIG_SYNC_CASE) && mkdir -p $(CONFIG_SYNC_CASE) && cp -r $(CONFIG_SYNC_RTL) $(CONFIG_SYNC_CASE)/rtl
	@patch -s -d $(CONFIG_SYNC_CASE) -p1 < $<
	$(call config_sync_run,$(CONFIG_SYNC_CASE)/rtl,$(CONFIG_SYNC_CASE))
	@if [ "$$(cat $(CONFIG_SYNC_CASE)/config_sync_tb.status)" = 0 ] \
	    || ! grep -q "^ERROR .*changed to .* while request is high" $(CONFIG_SYNC_CASE)/config_sync_tb.log; then \
	    echo "config_sync_tb did not fail on the RTL that answers a request twice"; exit 1; \
	fi
	@echo "config_sync_tb failed on the RTL that answers a request twice, as it must"
