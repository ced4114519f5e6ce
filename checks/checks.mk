ifndef check_simulate
include tools/checks.mk
endif

CHECKS_BUILD ?= build/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_PLACED_DEF ?= build/flow/place.def
CHECK_PLACED_DB ?= build/flow/place.odb
CHECK_SYNTH_NETLIST ?= build/flow/synth.v
CHECK_SCAN_NETLIST ?= $(CHECKS_BUILD)/place.v
CHECK_SETTINGS ?= $(wildcard flow/*.tcl) build/tech/fastroute.tcl
CHECK_SOUTH_ORDER ?= flow/south_pins.txt
CHECK_FLOORPLAN_ARGS ?=
CHECK_RTL ?= $(wildcard rtl/*.sv)
CHECK_MACRO_MODELS ?= sim/fakeram_256x64.sv sim/fakeram7_256x34.sv
CHECK_LEF ?= $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(CHECK_PLATFORM)/lef/fakeram7_256x34.lef
SPARE_LIST ?= build/eco/flow/spares.csv
SPARE_DEF ?= build/eco/flow/final.def
SPARE_DB ?=

floorplan_check = python3 -B checks/check_floorplan.py $(1) --lef $(CHECK_LEF) --settings $(CHECK_SETTINGS) \
                  --south-order $(CHECK_SOUTH_ORDER) $(CHECK_FLOORPLAN_ARGS)
spares_check = python3 -B checks/check_spares.py $(1) $(2) --lef $(CHECK_LEF)
# $(1) layout database, $(2) marks file; the layout tool's log goes beside the marks
spare_marks = CHECK_DB=$(1) CHECK_MARKS=$(2) $(call check_layout,checks/spare_marks.tcl) > $(basename $(2)).log 2>&1 \
              || { tail -20 $(basename $(2)).log; echo "spare marks: $(1) could not be read"; exit 1; }
prepare_sim = python3 -B checks/prepare_sim.py $(1) --out $(2) --kit-models $(CHECK_PLATFORM)/verilog/stdcell \
              --macro-models $(CHECK_MACRO_MODELS) --lef $(CHECK_LEF)

# $(1) command, $(2) log; the log is shown and the command's status kept
logged = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# $(1) command that must fail, $(2) text its log must hold, $(3) log
expect_failure = if $(1) > $(3) 2>&1; then echo "selftest: passed a bad input, see $(3)"; exit 1; fi; \
                 grep -q '$(2)' $(3) || { echo "selftest: failed without '$(2)', see $(3)"; exit 1; }; \
                 echo "selftest: $(notdir $(basename $(3))) failed on its bad input: $(2)"

.PHONY: check-floorplan check-scan check-xprop check-xprop-netlist check-ctrl-bit check-ctrl-bit-netlist check-selftest \
	check-spares check-spares-selftest

check-floorplan: $(CHECK_PLACED_DEF)
	mkdir -p $(CHECKS_BUILD)
	@$(call logged,$(call floorplan_check,$(CHECK_PLACED_DEF)),$(CHECKS_BUILD)/floorplan.log)

# the placed database holds the stitched netlist
$(CHECKS_BUILD)/place.v: $(CHECK_PLACED_DB) checks/write_netlist.tcl
	mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(CHECK_PLACED_DB) CHECK_NETLIST=$@ $(call check_layout,checks/write_netlist.tcl) > $(CHECKS_BUILD)/write_netlist.log 2>&1

check-scan: $(CHECK_SCAN_NETLIST)
	$(call prepare_sim,scan,$(CHECKS_BUILD)/scan) --netlist $(CHECK_SCAN_NETLIST)
	@$(call logged,$(call check_simulate,$(CHECKS_BUILD)/scan/files.f,scan_shift_tb),$(CHECKS_BUILD)/scan/sim.log)
	grep -q '^scan shift: pass' $(CHECKS_BUILD)/scan/sim.log

check-xprop:
	$(call prepare_sim,xprop,$(CHECKS_BUILD)/xprop) --rtl $(CHECK_RTL)
	@$(call logged,$(call check_simulate,$(CHECKS_BUILD)/xprop/files.f,xprop_tb),$(CHECKS_BUILD)/xprop/sim.log)
	grep -q '^xprop: pass' $(CHECKS_BUILD)/xprop/sim.log

check-xprop-netlist: $(CHECK_SYNTH_NETLIST)
	$(call prepare_sim,xprop,$(CHECKS_BUILD)/xprop_netlist) --netlist $(CHECK_SYNTH_NETLIST)
	@$(call logged,$(call check_simulate,$(CHECKS_BUILD)/xprop_netlist/files.f,xprop_tb),$(CHECKS_BUILD)/xprop_netlist/sim.log)
	grep -q '^xprop: pass' $(CHECKS_BUILD)/xprop_netlist/sim.log

# CTRL write, read-back and both resets, from release 1.2
check-ctrl-bit:
	$(call prepare_sim,ctrl-bit,$(CHECKS_BUILD)/ctrl_bit) --rtl $(CHECK_RTL)
	@$(call logged,$(call check_simulate,$(CHECKS_BUILD)/ctrl_bit/files.f,ctrl_bit_tb),$(CHECKS_BUILD)/ctrl_bit/sim.log)
	grep -q '^ctrl bit: PASS' $(CHECKS_BUILD)/ctrl_bit/sim.log

check-ctrl-bit-netlist: $(CHECK_SYNTH_NETLIST)
	$(call prepare_sim,ctrl-bit,$(CHECKS_BUILD)/ctrl_bit_netlist) --netlist $(CHECK_SYNTH_NETLIST)
	@$(call logged,$(call check_simulate,$(CHECKS_BUILD)/ctrl_bit_netlist/files.f,ctrl_bit_tb),$(CHECKS_BUILD)/ctrl_bit_netlist/sim.log)
	grep -q '^ctrl bit: PASS' $(CHECKS_BUILD)/ctrl_bit_netlist/sim.log

CHECK_SELFTEST = $(CHECKS_BUILD)/selftest

check-selftest: $(CHECK_PLACED_DEF) $(CHECK_SCAN_NETLIST) $(CHECK_SYNTH_NETLIST)
	mkdir -p $(CHECK_SELFTEST)
	python3 -B checks/mutate.py clock-south $(CHECK_PLACED_DEF) $(CHECK_SELFTEST)/clock_south.def
	@$(call expect_failure,$(call floorplan_check,$(CHECK_SELFTEST)/clock_south.def),FAIL  pins north,$(CHECK_SELFTEST)/clock_south.log)
	python3 -B checks/mutate.py bank-turned $(CHECK_PLACED_DEF) $(CHECK_SELFTEST)/bank_turned.def
	@$(call expect_failure,$(call floorplan_check,$(CHECK_SELFTEST)/bank_turned.def),FAIL  facing pairs,$(CHECK_SELFTEST)/bank_turned.log)
	python3 -B checks/mutate.py gate-blocked $(CHECK_SCAN_NETLIST) $(CHECK_SELFTEST)/gate_blocked.v
	$(call prepare_sim,scan,$(CHECK_SELFTEST)/scan) --netlist $(CHECK_SELFTEST)/gate_blocked.v
	@$(call expect_failure,$(call check_simulate,$(CHECK_SELFTEST)/scan/files.f,scan_shift_tb),chains failed,$(CHECK_SELFTEST)/gate_blocked.log)
	python3 -B checks/mutate.py reset-cut $(CHECK_SYNTH_NETLIST) $(CHECK_SELFTEST)/reset_cut.v
	$(call prepare_sim,xprop,$(CHECK_SELFTEST)/xprop) --netlist $(CHECK_SELFTEST)/reset_cut.v
	@$(call expect_failure,$(call check_simulate,$(CHECK_SELFTEST)/xprop/files.f,xprop_tb),control outputs unknown,$(CHECK_SELFTEST)/reset_cut.log)
	@echo "selftest: 4 passed, 0 failed"

# spare cells of the ECO layout against their list
# with a layout database, also the untouchable mark of every spare cell and spare net
check-spares: $(SPARE_LIST) $(SPARE_DEF) $(SPARE_DB)
	mkdir -p $(CHECKS_BUILD)
ifneq ($(SPARE_DB),)
	$(call spare_marks,$(SPARE_DB),$(CHECKS_BUILD)/spare_marks.csv)
endif
	@$(call logged,$(call spares_check,$(SPARE_LIST),$(SPARE_DEF)) $(if $(SPARE_DB),--marks $(CHECKS_BUILD)/spare_marks.csv),$(CHECKS_BUILD)/spares.log)

check-spares-selftest: $(SPARE_LIST) $(SPARE_DEF)
	mkdir -p $(CHECK_SELFTEST)
	python3 -B checks/mutate.py spare-moved $(SPARE_LIST) $(CHECK_SELFTEST)/spare_moved.csv
	@$(call expect_failure,$(call spares_check,$(CHECK_SELFTEST)/spare_moved.csv,$(SPARE_DEF)),FAIL  listed,$(CHECK_SELFTEST)/spare_moved.log)
	python3 -B checks/mutate.py spare-cluster-gone $(SPARE_LIST) $(CHECK_SELFTEST)/spare_cluster_gone.csv
	python3 -B checks/mutate.py spare-cluster-gone $(SPARE_DEF) $(CHECK_SELFTEST)/spare_cluster_gone.def
	@$(call expect_failure,$(call spares_check,$(CHECK_SELFTEST)/spare_cluster_gone.csv,$(CHECK_SELFTEST)/spare_cluster_gone.def),FAIL  distance,$(CHECK_SELFTEST)/spare_cluster_gone.log)
ifneq ($(SPARE_DB),)
	CHECK_DB=$(SPARE_DB) CHECK_SPARE=$$(sed -n 2p $(SPARE_LIST) | cut -d, -f1) CHECK_DB_COPY=$(CHECK_SELFTEST)/spare_unmarked.odb \
		$(call check_layout,checks/spare_unmark.tcl) > $(CHECK_SELFTEST)/spare_unmark.log 2>&1 \
		|| { tail -20 $(CHECK_SELFTEST)/spare_unmark.log; exit 1; }
	grep '^spare unmark:' $(CHECK_SELFTEST)/spare_unmark.log
	$(call spare_marks,$(CHECK_SELFTEST)/spare_unmarked.odb,$(CHECK_SELFTEST)/spare_unmarked_marks.csv)
	rm -f $(CHECK_SELFTEST)/spare_unmarked.odb
	@$(call expect_failure,$(call spares_check,$(SPARE_LIST),$(SPARE_DEF)) --marks $(CHECK_SELFTEST)/spare_unmarked_marks.csv,FAIL  untouchable,$(CHECK_SELFTEST)/spare_unmarked.log)
endif
	@echo "selftest: $(if $(SPARE_DB),3,2) passed, 0 failed"
