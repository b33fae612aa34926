# simulations with poppy

POPPY ?= poppy
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SRAM_MODELS = $(wildcard $(CURDIR)/tb/models/*.sv)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# four-state run: no control output unknown after reset
.PHONY: xprop xprop-fault
xprop:
	mkdir -p build/xprop
	printf '%s\n' $(addprefix $(CURDIR)/,$(RTL_FILES)) $(SRAM_MODELS) $(CURDIR)/tests/xprop/nls_xprop_tb.sv > build/xprop/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> build/xprop/files.f
	cd build/xprop && $(POPPY) sim -f files.f --top nls_xprop_tb --seed 1 -nospecify > xprop.log 2>&1; status=$$?; \
		tail -5 xprop.log; test $$status -eq 0 && grep -q '^XPROP PASS' xprop.log

# the same run on a planted fault must fail
xprop-fault:
	rm -rf build/xprop-fault
	mkdir -p build/xprop-fault
	cp -r rtl build/xprop-fault/rtl
	cd build/xprop-fault && patch -s -p1 < $(CURDIR)/tests/faults/xprop_phase_never_cleared.patch
	printf '%s\n' $(addprefix $(CURDIR)/build/xprop-fault/,$(RTL_FILES)) $(SRAM_MODELS) $(CURDIR)/tests/xprop/nls_xprop_tb.sv > build/xprop-fault/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> build/xprop-fault/files.f
	cd build/xprop-fault && ! $(POPPY) sim -f files.f --top nls_xprop_tb --seed 1 -nospecify > xprop.log 2>&1
	grep -q '^XPROP FAIL' build/xprop-fault/xprop.log
	@echo "planted fault caught"
