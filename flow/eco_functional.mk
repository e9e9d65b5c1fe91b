# Release 1.1 functional ECO on the routed database of release 1.0.1. The patched RTL is
# synthesized with the frozen settings, the changed registers' cones are copied into the
# database, the new cells are placed around locked start cells and only the nets whose pins
# changed are routed again. Fill, the final report and the GDS follow as in the frozen flow.

ECO_SYNTH = build/eco/synth
ECO_OBJECTS = $(ECO_WORK)/objects/asap7/tpa_top/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/tpa_top/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/tpa_top/base
ECO_START = $(SIGNOFF_RESULTS)/6_final.odb
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib

# Registers and macro inputs whose next-state function differs between the two netlists, as
# the proof in eco_functional_cones.py finds them; the stage stops when the list changes.
# Synthesis recodes the two-bit link_state into flops link_state[0] to [3] and _74572_, whose
# next-state logic the patch changes in every one, and pm_ack_level shares it.
ECO_HOP_IDS = $(foreach bit,0 1 2 3 4 5 6 7 8 9 10,u_registers.cfg_tx_hop_id[$(bit)] u_registers.cfg_rx_hop_id[$(bit)])
ECO_SNAPSHOT = $(foreach bit,$(shell seq 0 97),u_registers.core_snapshot[$(bit)])
ECO_REGISTERS = u_registers.cfg_loaded u_credit_link.grant_step u_credit_link.regrant \
  u_credit_link.tx_credit_ok $(foreach bit,0 1 2 3,u_credit_link.link_state[$(bit)]) _74572_ \
  u_credit_link.pm_ack_level u_credit_link.enter_withdrawn u_pcie_port.pcie_pm_exit u_ingress_parser.stat_packet \
  u_registers.config_toggle u_registers.hop_id_toggle u_registers.u_hop_id_toggle_sync.stage \
  u_registers.u_hop_id_toggle_sync.q u_registers.hop_id_toggle_seen $(ECO_HOP_IDS) \
  $(foreach bit,0 1 2,u_pcie_port.exit_hold[$(bit)]) u_pcie_port.pcie_pm_l1_ack \
  $(foreach bit,0 1 2 3 4 5 6,u_decapsulator.drop_count[$(bit)]) u_decapsulator.stat_drop \
  $(foreach bit,0 1 2,u_ingress_parser.error_backlog[$(bit)]) u_ingress_parser.stat_framing_error \
  u_registers.core_in_reset $(ECO_SNAPSHOT)

# The output flops of the core_clk reset synchronizers and of the ring_clk crossing reset
# synchronizer, which lose their asynchronous clear
ECO_REPLACE = $(foreach sync,core core_pcie core_usb core_ring ring ring_core,u_$(sync)_rst_sync.rst_out_n)

# The stage keeps its own thread count, so that it repeats exactly whatever NUM_CORES is
ECO_THREADS = 8
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_WORK) \
  NUM_CORES=$(ECO_THREADS) \
  MODE=full \
  DONT_USE_CELLS="$(DONT_USE)"
ECO_STAGE_ROUND = ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/5_2_eco.rpt ECO_CHANGED=$(CURDIR)/$(ECO_OBJECTS)/eco_changed \
  ECO_INPUT=$(CURDIR)/$(ECO_RESULTS)/5_2_route.odb ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/5_2_route.odb

.PHONY: eco-final eco-stage eco-functional eco-functional-route eco-functional-timing eco-functional-finish eco-picture

# The stage runs again only when the content of its inputs or of its start database changes.
# Its RTL is the patched copy's, so a change to the patch's bench alone leaves the layout.
ECO_STAGE_INPUTS = $(sort $(wildcard flow/eco_functional*)) flow/eco_repair.tcl flow/scan.tcl \
  flow/config.mk $(sort $(wildcard constraints/*.sdc))
ECO_HASH = build/eco/stage/hash
ECO_STAMP = build/eco/stage/final
eco-final:
	$(MAKE) final WORK=$(SIGNOFF_WORK)
	$(MAKE) eco-tree
	mkdir -p $(dir $(ECO_HASH))
	{ sha256sum $(ECO_TREE)/rtl/*.sv $(ECO_STAGE_INPUTS) $(SIGNOFF_RESULTS)/6_final.odb; echo "$(DONT_USE) $(ECO_THREADS)"; } > $(ECO_HASH).new
	if cmp -s $(ECO_HASH).new $(ECO_HASH) && [ -f $(ECO_STAMP) ]; then \
	  rm $(ECO_HASH).new; \
	else \
	  rm -f $(ECO_STAMP); \
	  mv $(ECO_HASH).new $(ECO_HASH); \
	  $(MAKE) eco-stage && touch $(ECO_STAMP); \
	fi

eco-stage:
	$(MAKE) synth WORK=$(ECO_SYNTH) RTL_DIR=$(CURDIR)/$(ECO_TREE)/rtl
	rm -rf $(ECO_WORK)
	$(MAKE) eco-functional
	$(MAKE) eco-functional-route
	$(MAKE) eco-functional-timing
	$(MAKE) eco-functional-finish

# Cones, sweep, new flop and placement, with global routes of the changed nets
eco-functional:
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_SYNTH)/results/asap7/tpa_top/base/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_SYNTH)/results/asap7/tpa_top/base/1_1_yosys_canonicalize.rtlil $(ECO_RESULTS)/
	python3 flow/eco_functional_cones.py --liberty $(ECO_LIBERTY) \
	  --old $(SIGNOFF_RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --expect $(ECO_REGISTERS) --replace $(ECO_REPLACE) --work $(ECO_OBJECTS)/cones \
	  --report $(ECO_REPORTS)/eco_cones.rpt --tcl $(ECO_OBJECTS)/eco_cones.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_2_eco_functional \
	  ECO_INPUT=$(CURDIR)/$(ECO_START) ECO_CONES=$(CURDIR)/$(ECO_OBJECTS)/eco_cones.tcl \
	  ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/5_2_eco_placed.odb ECO_NETS=$(CURDIR)/$(ECO_OBJECTS)/eco_nets.txt \
	  ECO_CELLS=$(CURDIR)/$(ECO_OBJECTS)/eco_cells.txt ECO_NAMED=$(CURDIR)/flow/eco_functional_named.txt \
	  ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/eco_functional.rpt

# Detailed routing of the nets without wires, with every other net held: the placed database
# goes to DEF, the other nets become special wiring in a scratch block that the router cannot
# change, and the routed nets' wiring is written back. Held nets whose wires meet a new cell's
# shapes are routed again, and new cells under a clock net's wire are mirrored in place. A
# route that ends with violations adds the held nets and new cells that it names to the list
# and runs again, three times at most. flow/eco_functional_named.txt gives what earlier routes
# named, so that the first route here is the last, and the new cells that the placement moves.
ECO_ROUTE = $(ECO_OBJECTS)/route
ECO_ROUTE_ITERATIONS = 20
ECO_HELD = python3 flow/eco_functional_held.py
eco-functional-route:
	rm -rf $(ECO_ROUTE)
	mkdir -p $(ECO_ROUTE)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional_export.tcl RUN_LOG_NAME_STEM=5_2_eco_functional_export \
	  ECO_INPUT=$(CURDIR)/$(ECO_RESULTS)/5_2_eco_placed.odb ECO_ROUTE_DIR=$(CURDIR)/$(ECO_ROUTE) \
	  ECO_CELLS=$(CURDIR)/$(ECO_OBJECTS)/eco_cells.txt
	cp flow/eco_functional_named.txt $(ECO_ROUTE)/named.txt
	for attempt in 1 2 3; do \
	  $(ECO_HELD) scratch --def $(ECO_ROUTE)/placed.def --guides $(ECO_ROUTE)/placed.guide \
	    --geometry $(ECO_ROUTE)/geometry.txt --route $(ECO_OBJECTS)/eco_nets.txt --named $(ECO_ROUTE)/named.txt \
	    --out-def $(ECO_ROUTE)/scratch.def --out-guides $(ECO_ROUTE)/scratch.guide --out-route $(ECO_ROUTE)/route.txt \
	    --out-mirror $(ECO_ROUTE)/mirror.txt --report $(ECO_REPORTS)/eco_functional_route.rpt || exit 1; \
	  if $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional_scratch.tcl RUN_LOG_NAME_STEM=5_2_eco_functional_route_$$attempt \
	    ECO_SCRATCH_DEF=$(CURDIR)/$(ECO_ROUTE)/scratch.def ECO_SCRATCH_GUIDES=$(CURDIR)/$(ECO_ROUTE)/scratch.guide \
	    ECO_SCRATCH_DRC=$(CURDIR)/$(ECO_REPORTS)/5_2_eco_functional_route_$${attempt}_drc.rpt \
	    ECO_SCRATCH_OUT=$(CURDIR)/$(ECO_ROUTE)/routed.def ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	    ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/eco_functional_route.rpt ECO_STEM=5_2_eco_functional_route_$$attempt; then \
	    break; \
	  fi; \
	  if [ $$attempt = 3 ]; then echo "detailed routing failed three times"; exit 1; fi; \
	  $(ECO_HELD) named --drc $(ECO_REPORTS)/5_2_eco_functional_route_$${attempt}_drc.rpt --def $(ECO_ROUTE)/placed.def \
	    --geometry $(ECO_ROUTE)/geometry.txt \
	    --route $(ECO_ROUTE)/route.txt --mirror $(ECO_ROUTE)/mirror.txt --named $(ECO_ROUTE)/named.txt || exit 1; \
	done
	$(ECO_HELD) wires --def $(ECO_ROUTE)/routed.def --out $(ECO_ROUTE)/routed.wires
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional_splice.tcl RUN_LOG_NAME_STEM=5_2_eco_functional_splice \
	  ECO_INPUT=$(CURDIR)/$(ECO_RESULTS)/5_2_eco_placed.odb ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/5_2_route.odb \
	  ECO_MIRROR=$(CURDIR)/$(ECO_ROUTE)/mirror.txt ECO_ROUTE_SET=$(CURDIR)/$(ECO_ROUTE)/route.txt \
	  ECO_ROUTED_WIRES=$(CURDIR)/$(ECO_ROUTE)/routed.wires ECO_CHECK_DEF=$(CURDIR)/$(ECO_ROUTE)/spliced.def \
	  ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/eco_functional_route.rpt ECO_STEM=5_2_eco_functional_splice
	$(ECO_HELD) compare --before $(ECO_ROUTE)/placed.def --after $(ECO_ROUTE)/spliced.def \
	  --route $(ECO_ROUTE)/route.txt | tee -a $(ECO_REPORTS)/eco_functional_route.rpt
	if ! cmp -s flow/eco_functional_named.txt $(ECO_ROUTE)/named.txt; then \
	  echo "the routes named more than flow/eco_functional_named.txt lists:" | tee -a $(ECO_REPORTS)/eco_functional_route.rpt; \
	  diff flow/eco_functional_named.txt $(ECO_ROUTE)/named.txt | tee -a $(ECO_REPORTS)/eco_functional_route.rpt; \
	fi

# Timing rounds of the post-route ECO stage in each mode; a round that repairs something is
# routed like the functional change
eco-functional-timing:
	rm -f $(ECO_REPORTS)/5_2_eco.rpt
	for mode in $(ECO_MODES); do \
	  rm -f $(ECO_OBJECTS)/eco_changed; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_$$mode \
	    ECO_MODE=$$mode $(ECO_STAGE_ROUND) || exit 1; \
	  if [ -f $(ECO_OBJECTS)/eco_changed ]; then \
	    : > $(ECO_OBJECTS)/eco_extra_nets.txt; \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional_route.tcl RUN_LOG_NAME_STEM=5_2_eco_$${mode}_route \
	      ECO_INPUT=$(CURDIR)/$(ECO_RESULTS)/5_2_route.odb ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/5_2_route.odb \
	      ECO_EXTRA_NETS=$(CURDIR)/$(ECO_OBJECTS)/eco_extra_nets.txt ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/eco_functional_route.rpt \
	      ECO_STEM=5_2_eco_$${mode}_route || exit 1; \
	  fi; \
	done

# Fill is already in place, so the routed database is the flow's 5_route.odb
eco-functional-finish:
	cp $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(SIGNOFF_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	for file in 1_2_yosys.v 6_final.odb 6_final.gds 6_final.spef 6_final.v; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "missing $(ECO_RESULTS)/$$file"; exit 1; }; \
	done

# Picture of the ECO layout with the new cells marked
eco-picture:
	ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_CELLS=$(ECO_OBJECTS)/eco_cells.txt ECO_MARKS=$(ECO_WORK)/eco_marks.txt \
	  openroad -no_splash -no_init -exit flow/eco_marks.tcl
	klayout -zz -r flow/layout_picture.py -rd gds=$(ECO_RESULTS)/6_final.gds -rd marks=$(ECO_WORK)/eco_marks.txt \
	  -rd picture=build/eco/layout.png
