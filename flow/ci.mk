# continuous integration
CI_DIR := build/ci
CI_STEPS := ci-signoff ci-flow ci-flow-check ci-equivalence ci-early ci-floorplan

include $(ROOT)/tools/equivalence.mk

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); passed=""; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$step: $$verdict in $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/verdicts.txt; \
	  if [ $$verdict = FAIL ]; then \
	    echo "ci: FAIL at $$step after $$(( $$(date +%s) - begin )) s; ran and passed:$${passed:- none}" \
	      | tee $(CI_DIR)/summary.txt; \
	    exit 1; \
	  fi; \
	  passed="$$passed $$step"; \
	done; \
	echo "ci: PASS in $$(( $$(date +%s) - begin )) s; ran and passed:$$passed" | tee $(CI_DIR)/summary.txt

# sign-off on the sources
# Mutants are judged at the top, whose bench drives every unit. The top's mutants item stands in
# signoff/pending, since sign-off's proof of the row scheduler's comparator mutant can run out of CPU time;
# the own proof of that mutant runs here beside it. The partition's bench is the same testbench
# seen from one partition. Coverage is judged at both levels since the RTL freeze.
ci-signoff:
	signoff run -j $(THREADS) signoff/pyrenees_tcon.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory check-comparator-mutant
	signoff run -j $(THREADS) signoff/column_partition.toml --only lock,design,bench,coverage

# partition flow from a clean folder
# The flow goes on past global placement and the scan stitch to detailed placement, because check_placement
# needs legal cells and the top's synthesis reads the partition's views from the placed database.
ci-flow:
	rm -rf $(PART_DIR)
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory partition-place > $(CI_DIR)/partition_flow.log 2>&1 || \
	  { tail -30 $(CI_DIR)/partition_flow.log; exit 1; }
	@sed -n 's/^\(scan_stitch: scan_in.*\)/ci-flow: \1/p' $(PART_LOGS)/3_3_place_gp.log

# constraints, macros and supplies of the placed partition, in every mode
ci-flow-check:
	@mkdir -p $(CI_DIR)
	@status=0; \
	for mode in func shift; do \
	  echo "ci-flow-check: $(PART) in $$mode mode"; \
	  CHECK_LIBS="$(PART_LIBS)" CHECK_LEFS="$(PART_LEFS)" CHECK_DEF=$(PART_RESULTS)/3_place.def \
	    CHECK_SDC=constraints/$(PART).$$mode.sdc \
	    CHECK_FLOW_LOGS="$(wildcard $(PART_LOGS)/[123]_*.log)" CHECK_SUPPLIES="VDD VSS" \
	    $(PNR) $(SCRIPTS)/check_placed.tcl > $(CI_DIR)/flow_check_$$mode.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|        |[0-9]+ failed)' $(CI_DIR)/flow_check_$$mode.log || status=1; \
	done; \
	exit $$status

# equivalence of the placed netlist and the RTL
ci-equivalence: partition-equivalence

# early sign-off runs
# The top's synthesis reads the partition's views, which its own flow takes from the routed partition. CI
# stops at placement, so it writes them from the placed database, with ideal clocks and estimated wires, and
# keeps make from asking for the routed ones.
CI_SRAM_LIB = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist

define ci_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ODB=$(PART_RESULTS)/3_place.odb VIEW_SDC=$(PART_SDC) \
	  VIEW_LIB=$(TOP_VIEWS)/$(PART)_$(1).lib $(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(TOP_FLOW)/partition_views.tcl > $(CI_DIR)/views_$(1).log 2>&1
endef

ci-early:
	@mkdir -p $(TOP_VIEWS) $(CI_DIR)
	$(call ci_view,slow,$(PART_LIBS),VIEW_LEF=$(TOP_VIEWS)/$(PART).lef)
	$(call ci_view,typ,$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(CI_SRAM_LIB)_typ_1p20V_25C.lib)
	$(call ci_view,fast,$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CI_SRAM_LIB)_fast_1p32V_m55C.lib)
	$(MAKE) --no-print-directory -o $(TOP_STAMPS)/views.done top-synth > $(CI_DIR)/top_synth.log 2>&1 || \
	  { tail -30 $(CI_DIR)/top_synth.log; exit 1; }
	signoff run -j $(THREADS) signoff/$(PART).toml --early $(PART_RESULTS)/3_place.def
	signoff run -j $(THREADS) signoff/$(TOP).toml --early $(TOP_RESULTS)/1_2_yosys.v

# floorplan and scan targets of the placed partition
ci-floorplan: check-floorplan
