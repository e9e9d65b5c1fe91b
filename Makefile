# Build flow for tpa_top: synthesis, floorplan and placement with OpenROAD-flow-scripts

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
MODE ?= full
WORK ?= build/flow
RESULTS = $(WORK)/results/asap7/tpa_top/base
export TMPDIR = /tmp

# The platform sets its own list, so ours goes on the command line. DFFHQx4 and DFFLQx4 have no
# scan twin, which leaves synthesis the flops that the scan script can replace.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(WORK) \
  NUM_CORES=$(NUM_CORES) \
  MODE=$(MODE) \
  DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(RTL_DIR),RTL_DIR=$(RTL_DIR))

# Inputs of each stage
SYNTH_INPUTS = $(sort $(wildcard $(or $(RTL_DIR),rtl)/*.sv)) $(wildcard constraints/*.sdc) flow/config.mk
FLOORPLAN_INPUTS = flow/outline.tcl flow/scan.tcl flow/floorplan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/pins.tcl flow/place_repair.tcl flow/scan_chains.tcl
CTS_INPUTS = flow/cts_prepare.tcl flow/cts_repair.tcl
ROUTE_INPUTS = flow/route_prepare.tcl
ECO_INPUTS = flow/eco_repair.tcl flow/eco_route.tcl
FINAL_INPUTS = flow/final_prepare.tcl

.PHONY: eco-tree synth floorplan place cts route eco final signoff handoff ci-place report check-floorplan picture layout-picture clean FORCE ci model xcheck

synth: $(WORK)/stage/synth
floorplan: $(WORK)/stage/floorplan
place: $(WORK)/stage/place
cts: $(WORK)/stage/cts
route: $(WORK)/stage/route
eco: $(WORK)/stage/eco
final: $(WORK)/stage/final

# A stage runs again only when the content of its inputs changes
$(WORK)/hash/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($(call uppercase,$*)_INPUTS); echo "$(DONT_USE) $(MODE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

uppercase = $(shell echo $(1) | tr a-z A-Z)

$(WORK)/stage/synth: $(WORK)/hash/synth
	@mkdir -p $(@D)
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(WORK)/stage/floorplan: $(WORK)/stage/synth $(WORK)/hash/floorplan
	$(ORFS) do-floorplan
	touch $@

$(WORK)/stage/place: $(WORK)/stage/floorplan $(WORK)/hash/place
	$(ORFS) do-place
	touch $@

$(WORK)/stage/cts: $(WORK)/stage/place $(WORK)/hash/cts
	$(ORFS) do-cts
	touch $@

# The routed database is kept as the ECO stage's input
$(WORK)/stage/route: $(WORK)/stage/cts $(WORK)/hash/route
	$(ORFS) do-5_1_grt do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb
	touch $@

# Post-route ECO: in each mode a round of repair, and of detailed routing where the repair
# changed something, repeated until a pass over the modes changes nothing. It writes
# 5_2_route.odb again and reports to 5_2_eco.rpt.
ECO_MODES = full reduced shift
ECO_REPORT = $(WORK)/reports/asap7/tpa_top/base/5_2_eco.rpt
ECO_CHANGED = $(WORK)/objects/asap7/tpa_top/base/eco_changed
ECO_ROUND = ECO_REPORT=$(CURDIR)/$(ECO_REPORT) ECO_CHANGED=$(CURDIR)/$(ECO_CHANGED) \
  ECO_INPUT=$(CURDIR)/$(RESULTS)/5_2_route.odb ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_2_route.odb
$(WORK)/stage/eco: $(WORK)/stage/route $(WORK)/hash/eco
	cp $(RESULTS)/5_2_route_pre_eco.odb $(RESULTS)/5_2_route.odb
	mkdir -p $(dir $(ECO_REPORT)) $(dir $(ECO_CHANGED))
	: > $(ECO_REPORT)
	for pass in 1 2 3; do \
	  echo "pass $$pass" >> $(ECO_REPORT); \
	  changed=0; \
	  for mode in $(ECO_MODES); do \
	    rm -f $(ECO_CHANGED); \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_$${pass}_$$mode \
	      ECO_MODE=$$mode $(ECO_ROUND) || exit 1; \
	    if [ -f $(ECO_CHANGED) ]; then \
	      changed=1; \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_$${pass}_$${mode}_route \
	        ECO_MODE=$$mode $(ECO_ROUND) || exit 1; \
	    fi; \
	  done; \
	  if [ $$changed -eq 0 ]; then \
	    touch $@; \
	    exit 0; \
	  fi; \
	done; \
	echo "the third pass still changed the layout" >> $(ECO_REPORT); \
	exit 1

# Filler cells, fill, the final report and the GDS
$(WORK)/stage/final: $(WORK)/stage/eco $(WORK)/hash/final
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Release 1.0.1's layout, built by the frozen scripts, and release 1.1's, which is that
# routed database with the functional ECO of eco/hold_config.patch
SIGNOFF_WORK = build/flow_be
SIGNOFF_RESULTS = $(SIGNOFF_WORK)/results/asap7/tpa_top/base
ECO_WORK = build/eco/flow
ECO_RESULTS = $(ECO_WORK)/results/asap7/tpa_top/base
include flow/eco_functional.mk

# Hand-off views of the released layout: GDS, LEF, Liberty by mode and corner, netlist, SPEF
# and stand-alone SDC, with the clock report and the clock mux simulation.
# Every step runs even after a failure.
HANDOFF = build/handoff
handoff:
	$(MAKE) eco-final
	status=0; \
	bash flow/handoff.sh $(ECO_RESULTS) $(HANDOFF) || status=1; \
	mkdir -p $(HANDOFF)/reports; \
	tclsh tests/clock_report.tcl -report $(HANDOFF)/reports/clock_report.rpt \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef || status=1; \
	bash tests/clock_mux_netlist.sh $(ECO_RESULTS)/6_final.odb build/own_checks/clock_mux_netlist || status=1; \
	cp build/own_checks/clock_mux_netlist/clock_mux.rpt $(HANDOFF)/reports/clock_mux.rpt || status=1; \
	exit $$status

# The flow to GDS, the ECO, the hand-off views, sign-off of both layouts and the project's own
# checks on the released one. signoff/tpa_top.toml judges release 1.0.1's layout and
# signoff/tpa_top_eco.toml release 1.1's, which holds the committed views under handoff/ equal
# to the built ones. signoff/tpa_top_eco_synth.toml compares the resynthesized netlist with the
# RTL. Every check runs even after a failure.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures. The two sign-off runs
# share the cores, one after the other when they record.
SIGNOFF_JOBS = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
signoff:
	$(MAKE) final WORK=$(SIGNOFF_WORK)
	$(MAKE) eco-tree
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/tpa_top.toml --out build/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > build/signoff.log 2>&1 & frozen=$$!; \
	case "$(SIGNOFF_ARGS)" in *--record*) wait $$frozen || status=1; frozen=;; esac; \
	signoff run signoff/tpa_top_eco.toml --out build/signoff_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > build/signoff_eco.log 2>&1 & released=$$!; \
	if [ -n "$$frozen" ]; then wait $$frozen || status=1; fi; \
	wait $$released || status=1; \
	cat build/signoff.log build/signoff_eco.log; \
	signoff run signoff/tpa_top_eco_synth.toml --only rtl --out build/signoff_eco_synth -j $(SIGNOFF_JOBS) || status=1; \
	bash tests/xcheck.sh $(ECO_RESULTS)/1_2_yosys.v || status=1; \
	bash tests/scan_shift.sh $(ECO_RESULTS)/6_final.odb || status=1; \
	openroad -no_splash -no_init -exit -python tests/vt_share.py $(ECO_RESULTS)/6_final.odb || status=1; \
	openroad -no_splash -no_init -exit -python flow/check_floorplan.py \
	  --floorplan $(SIGNOFF_RESULTS)/2_floorplan.odb \
	  --rtlil $(ECO_SYNTH)/results/asap7/tpa_top/base/1_1_yosys_canonicalize.rtlil \
	  --config flow/config.mk \
	  $(ECO_RESULTS)/6_final.odb || status=1; \
	tclsh tests/crossing_bounds.tcl $(ECO_RESULTS)/1_2_yosys.v || status=1; \
	openroad -no_splash -no_init -exit -python tests/grid_check.py $(ECO_RESULTS)/6_final.odb signoff/tpa_top.power.toml || status=1; \
	bash tests/clock_mux.sh || status=1; \
	bash tests/capacity_offsets.sh build/signoff_eco/bench/obj/bench || status=1; \
	tclsh tests/liberty_check.tcl -lib $(HANDOFF)/lib -results $(ECO_RESULTS) || status=1; \
	openroad -no_splash -no_init -threads 2 -exit -python tests/path_report.py build/signoff_eco $(ECO_RESULTS) \
	  > build/path_report.rst || status=1; \
	exit $$status

# Release 1.1 functional ECO: the patched copy of the RTL and bench that its sign-off reads
ECO_TREE = build/eco/tree
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/tests
	cp -r rtl tb $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch --quiet < eco/hold_config.patch

# CI: through global placement
ci-place: $(WORK)/stage/floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Slack at global placement and after placement repair, in the full and reduced modes
report: $(WORK)/stage/place
	for stage in 3_3_place_gp 3_place; do \
	  for mode in full reduced; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=$$stage MODE=$$mode RUN_LOG_NAME_STEM=timing_$${stage}_$$mode | grep ^TIMING; \
	  done; \
	done

# Floorplan and scan targets on the placed database; CI gives PLACED_DB=$(RESULTS)/3_3_place_gp.odb
PLACED_DB ?= $(RESULTS)/3_place.odb
check-floorplan:
	openroad -no_splash -no_init -exit -python flow/check_floorplan.py \
	  --floorplan $(RESULTS)/2_floorplan.odb \
	  --rtlil $(RESULTS)/1_1_yosys_canonicalize.rtlil \
	  --config flow/config.mk \
	  $(PLACED_DB)

picture: $(WORK)/stage/place
	openroad -no_splash -no_init -exit -python flow/picture.py $(RESULTS)/3_place.odb $(WORK)/placement.png

layout-picture: $(WORK)/stage/final
	klayout -zz -r flow/layout_picture.py -rd gds=$(RESULTS)/6_final.gds -rd picture=$(WORK)/layout.png

clean:
	rm -rf $(WORK)

# Checks of every landing
ci:
	bash tests/ci.sh

# Murphi models of the credit and link-state protocol (apt package rumur)
model:
	$(MAKE) -C model model

# Four-state reset check in Icarus
xcheck:
	bash tests/xcheck.sh
