# equivalence of the placed partition and its RTL
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan is compared in functional mode: scan_en is held at 0 and the
# scan outputs, which the RTL ties to 0, are taken off both designs.
EQUIV_DIR = $(PART_DIR)/equivalence
EQUIV_LIBS = $(foreach lib,$(PART_LIBS),$(realpath $(lib)))
EQUIV_CLOCKS := clk_core
EQUIV_SECONDS := 900

.PHONY: partition-equivalence
partition-equivalence:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	NETLIST_ODB=$(PART_RESULTS)/3_place.odb NETLIST_FILE=$(EQUIV_DIR)/inputs/netlist.v \
	  NETLIST_REMOVED_PORTS='scan_out*' $(PNR) $(SCRIPTS)/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	EDA_NO_STAMP=1 gatesyn ref --threads $(THREADS) --top $(PART) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v \
	  $(PART_SOURCES) > $(EQUIV_DIR)/reference.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(PART)"; \
	  echo "verilog_design2_top: $(PART)"; \
	  echo "liberty_files:"; \
	  $(foreach lib,$(EQUIV_LIBS),echo "  - '$(lib)'";) \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock:"; \
	  $(foreach clock,$(EQUIV_CLOCKS),echo "  - $(clock)";) \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	@cd -P $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  sed -n 's/.*\(Verdict: .*\)/partition-equivalence: \1/p' eqcheck.out; \
	  case $$status in \
	    0) echo "partition-equivalence: the placed netlist equals the RTL" ;; \
	    1) echo "partition-equivalence: the placed netlist differs from the RTL" ;; \
	    *) echo "partition-equivalence: no proof (exit $$status), see $(EQUIV_DIR)/eqcheck.out" ;; \
	  esac; \
	  exit $$status

# comparator mutant of the row scheduler, proved equal to the design
# The mutant inverts bit 3 of plane1_row where plane1_ok compares it with ROW_LIMIT (480), as sign-off's mutant
# of that comparator does. The mutant's copy of the RTL is synthesized, the netlist is proved equal to the
# mutant's RTL, and then equal to the design's RTL; only both proofs together pass. A rejected or undecided
# proof fails.
MUTANT_DIR = $(CHECKS_DIR)/comparator_mutant
MUTANT_FILE = rtl/top/row_scheduler.sv
MUTANT_SOURCES = rtl/common/pyrenees_pkg.sv
MUTANT_TOP = row_scheduler
MUTANT_EXPRESSION = plane1_row[9:0] < ROW_LIMIT
MUTANT_OPERAND = plane1_row[9:0]
MUTANT_BIT = 3
MUTANT_CLOCKS = clk
MUTANT_SECONDS = 300

define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['inputs/$(1).v', 'inputs/$(1).v.boxes']"; \
	  echo "  - ['inputs/netlist/mutant.v', 'inputs/$(1).v.boxes']"; \
	  echo "verilog_design1_top: $(MUTANT_TOP)"; \
	  echo "verilog_design2_top: $(MUTANT_TOP)"; \
	  echo "liberty_files: ['$(realpath $(SLOW_CELLS))']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock:"; \
	  $(foreach clock,$(MUTANT_CLOCKS),echo "  - $(clock)";) \
	  echo "budget_wall_s: $(MUTANT_SECONDS)"; \
	  echo "threads: 2"; \
	  echo "report_json: $(1).json"; \
	  echo "log_file: $(1).log"; } > $(MUTANT_DIR)/$(1).yaml
endef

.PHONY: check-comparator-mutant
check-comparator-mutant:
	@rm -rf $(MUTANT_DIR); mkdir -p $(MUTANT_DIR)/inputs/netlist $(MUTANT_DIR)/mutant
	@python3 $(CHECKS)/mutant_copy.py --expression '$(MUTANT_EXPRESSION)' --operand '$(MUTANT_OPERAND)' \
	  --bit $(MUTANT_BIT) $(MUTANT_FILE) $(MUTANT_DIR)/mutant/$(notdir $(MUTANT_FILE))
	@EDA_NO_STAMP=1 gatesyn ref --top $(MUTANT_TOP) --lib $(realpath $(SLOW_CELLS)) -o $(MUTANT_DIR)/inputs/design.v \
	  $(MUTANT_SOURCES) $(MUTANT_FILE) > $(MUTANT_DIR)/design.out 2>&1 || \
	  { echo "comparator_mutant: FAIL the design's reference was not written, see $(MUTANT_DIR)/design.out"; exit 1; }
	@EDA_NO_STAMP=1 gatesyn ref --top $(MUTANT_TOP) --lib $(realpath $(SLOW_CELLS)) -o $(MUTANT_DIR)/inputs/mutant.v \
	  $(MUTANT_SOURCES) $(MUTANT_DIR)/mutant/$(notdir $(MUTANT_FILE)) > $(MUTANT_DIR)/mutant.out 2>&1 || \
	  { echo "comparator_mutant: FAIL the mutant's reference was not written, see $(MUTANT_DIR)/mutant.out"; exit 1; }
	@EDA_NO_STAMP=1 gatesyn --top $(MUTANT_TOP) --lib $(realpath $(SLOW_CELLS)) --lef $(realpath $(TECH_LEF)) \
	  --threads 2 --same-polarity -o $(MUTANT_DIR)/inputs/netlist/mutant.v \
	  $(MUTANT_SOURCES) $(MUTANT_DIR)/mutant/$(notdir $(MUTANT_FILE)) > $(MUTANT_DIR)/synthesis.out 2>&1 || \
	  { echo "comparator_mutant: FAIL the mutant was not synthesized, see $(MUTANT_DIR)/synthesis.out"; exit 1; }
	@$(call mutant_job,mutant)
	@$(call mutant_job,design)
	@cd -P $(MUTANT_DIR) && for reference in mutant design; do \
	  eqcheck --config $$reference.yaml > $$reference.out 2>&1; status=$$?; \
	  sed -n "s/.*\(Verdict: [A-Z-]*\).*/comparator_mutant: the mutant's netlist against the $$reference's RTL: \1/p" \
	    $$reference.out; \
	  case $$status in \
	    0) ;; \
	    1) echo "comparator_mutant: FAIL the mutant's netlist differs from the $$reference's RTL, see $(MUTANT_DIR)/$$reference.out"; \
	       exit 1 ;; \
	    *) echo "comparator_mutant: FAIL no proof against the $$reference's RTL (exit $$status), see $(MUTANT_DIR)/$$reference.out"; \
	       exit 1 ;; \
	  esac; \
	done; \
	echo "comparator_mutant: PASS the mutant ($(MUTANT_OPERAND) bit $(MUTANT_BIT) inverted in '$(MUTANT_EXPRESSION)') equals the design"
