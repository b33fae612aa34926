# layout pictures for the documents

IMAGE_DEF ?= build/nls/final.def
IMAGE_IR ?= build/signoff-full/ir
IMAGE_LAYOUT ?= final layout
IMAGE_RUN ?= full sign-off run
IMAGE_SUPPLY ?= 0.63
IMAGE_BUILD = build/images
IMAGE_PLACEMENT = doc/images/nls_placement.png
IMAGE_LAYOUT_FILE = $(IMAGE_BUILD)/$(notdir $(basename $(IMAGE_DEF))).npz
IMAGE_DOMAINS = CORE=clk_core D2=u_clkrst.u_d2_gate.u_icg D4=u_clkrst.u_d4_gate.u_icg HCLK=hclk
IMAGE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(IMAGE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(IMAGE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(IMAGE_LEF_DIR)/$(macro).lef)
IMAGE_READ = openroad -python -exit scripts/image_layout.py $(addprefix --lef ,$(IMAGE_LEFS)) \
  $(addprefix --domain ,$(IMAGE_DOMAINS))
IMAGE_DRAW = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/image_draw.py -rd "layout_name=$(IMAGE_LAYOUT)"
IMAGE_SUMMARY = grep -E '^(clock domain|units|routing|FAIL)'

IMAGE_CLOCKS = $(foreach domain,$(IMAGE_DOMAINS),doc/images/nls_clock_$(shell echo $(firstword $(subst =, ,$(domain))) | tr A-Z a-z).png)
IMAGES = $(IMAGE_PLACEMENT) doc/images/nls_routed.png $(IMAGE_CLOCKS) \
  doc/images/nls_ir_vdd.png doc/images/nls_ir_vss.png

.PHONY: images images-fails

images: $(IMAGES)

# The DEF is named by its absolute path, so that a picture never starts the
# layout flow that writes it.
$(IMAGE_LAYOUT_FILE): $(abspath $(IMAGE_DEF)) scripts/image_layout.py
	mkdir -p $(IMAGE_BUILD)
	$(IMAGE_READ) --def $(IMAGE_DEF) --out $@ > $(IMAGE_LAYOUT_FILE:.npz=.log) 2>&1 || { tail -5 $(IMAGE_LAYOUT_FILE:.npz=.log); exit 1; }
	$(IMAGE_SUMMARY) $(IMAGE_LAYOUT_FILE:.npz=.log)

$(IMAGE_PLACEMENT): $(IMAGE_LAYOUT_FILE) scripts/image_draw.py
	$(IMAGE_DRAW) -rd picture=placement -rd layout_file=$< -rd out=$@

doc/images/nls_routed.png: $(IMAGE_LAYOUT_FILE) scripts/image_draw.py
	$(IMAGE_DRAW) -rd picture=routed -rd layout_file=$< -rd out=$@

doc/images/nls_clock_%.png: $(IMAGE_LAYOUT_FILE) scripts/image_draw.py
	$(IMAGE_DRAW) -rd picture=clock -rd domain=$(shell echo $* | tr a-z A-Z) -rd layout_file=$< -rd out=$@

doc/images/nls_ir_vdd.png: $(IMAGE_IR)/VDD.voltage.csv $(IMAGE_LAYOUT_FILE) scripts/image_draw.py
	$(IMAGE_DRAW) -rd picture=drop -rd rail=VDD -rd supply=$(IMAGE_SUPPLY) -rd "run=$(IMAGE_RUN)" \
	  -rd voltages=$< -rd layout_file=$(IMAGE_LAYOUT_FILE) -rd out=$@

doc/images/nls_ir_vss.png: $(IMAGE_IR)/VSS.voltage.csv $(IMAGE_LAYOUT_FILE) scripts/image_draw.py
	$(IMAGE_DRAW) -rd picture=drop -rd rail=VSS -rd supply=$(IMAGE_SUPPLY) -rd "run=$(IMAGE_RUN)" \
	  -rd voltages=$< -rd layout_file=$(IMAGE_LAYOUT_FILE) -rd out=$@

# Every picture must refuse a layout without wires, a voltage file without
# points and a clock root that is not in the layout.
IMAGE_BAD = $(IMAGE_BUILD)/bad

images-fails: $(IMAGE_LAYOUT_FILE)
	mkdir -p $(IMAGE_BAD)
	sed -E '/^ +(\+ ROUTED|NEW) /{s/.*;$$/      ;/;t;d}' $(IMAGE_DEF) > $(IMAGE_BAD)/unrouted.def
	$(IMAGE_READ) --def $(IMAGE_BAD)/unrouted.def --out $(IMAGE_BAD)/unrouted.npz > $(IMAGE_BAD)/unrouted.log 2>&1
	$(IMAGE_SUMMARY) $(IMAGE_BAD)/unrouted.log
	if $(IMAGE_DRAW) -rd picture=routed -rd layout_file=$(IMAGE_BAD)/unrouted.npz -rd out=$(IMAGE_BAD)/routed.png; \
	  then echo "a routed view without wires passed"; exit 1; fi
	if $(IMAGE_DRAW) -rd picture=clock -rd domain=D2 -rd layout_file=$(IMAGE_BAD)/unrouted.npz -rd out=$(IMAGE_BAD)/clock.png; \
	  then echo "a clock tree without wires passed"; exit 1; fi
	head -1 $(IMAGE_IR)/VDD.voltage.csv > $(IMAGE_BAD)/VDD.voltage.csv
	if $(IMAGE_DRAW) -rd picture=drop -rd rail=VDD -rd supply=$(IMAGE_SUPPLY) -rd run=empty -rd voltages=$(IMAGE_BAD)/VDD.voltage.csv \
	  -rd layout_file=$(IMAGE_LAYOUT_FILE) -rd out=$(IMAGE_BAD)/drop.png; then echo "a drop map without points passed"; exit 1; fi
	if $(IMAGE_READ) --def $(IMAGE_DEF) --domain D8=u_clkrst.u_d8_gate.u_icg --out $(IMAGE_BAD)/d8.npz > $(IMAGE_BAD)/d8.log 2>&1; \
	  then echo "a clock root that is not in the layout passed"; exit 1; fi
	grep FAIL $(IMAGE_BAD)/d8.log
	rm -f $(IMAGE_BAD)/unrouted.def
