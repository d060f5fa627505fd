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
