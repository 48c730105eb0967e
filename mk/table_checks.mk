# TABLE READ-BACK CHECKS
# The read path from each table SRAM to the host read register, and the
# port paths, at SS on the last stage's SPEF or on READ_PATH_SPEF (such as
# the sign-off run's). It fails when a table SRAM has no timed path.
READ_PATH_SPEF ?=
READ_PATH_DIR := $(BUILD)/nbf_array/read_path
.PHONY: nbf_array-read-path
nbf_array-read-path: nbf_array-$(call last_stage,nbf_array)
	@mkdir -p $(READ_PATH_DIR)
	@DB=$(ARRAY_LAST)/nbf_array.odb SPEF=$(or $(READ_PATH_SPEF),$(ARRAY_LAST)/nbf_array.spef) OUT_DIR=$(READ_PATH_DIR) \
	  REQUIRE_SRAMS=8 MACRO_LIBS="$(MACRO_LIBS_SS_nbf_array)" $(PNR_COMMAND) scripts/read_path.tcl > $(READ_PATH_DIR)/run.log 2>&1 \
	  || { tail -n 5 $(READ_PATH_DIR)/run.log >&2; echo "read path report failed" >&2; exit 1; }
	@sed -n '1,/^# the worst read path/p' $(READ_PATH_DIR)/read_path.txt

# PLANTED TABLE FAULT
# One word of table SRAM 5 is inverted in its array from the bench, and
# only the read-back with TABLE_SEL at 5 may show it. The sign-off command
# does not let a bench look inside the design, so this run is our own, with
# the bench built with TABLE_FAULT defined. The kit's SRAM model ORs a write
# into the old word, which is taken out of a copy of it, as sign-off does.
TABLE_FAULT_DIR := $(BUILD)/nbf_array/table_fault
.PHONY: nbf_array-table-fault
nbf_array-table-fault:
	@mkdir -p $(TABLE_FAULT_DIR)
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(SIM_SRAM_MODEL) \
	  > $(TABLE_FAULT_DIR)/fakeram_256x128.v
	@grep -q 'mem\[addr_in\] <= wd_in;' $(TABLE_FAULT_DIR)/fakeram_256x128.v \
	  || { echo "the SRAM model's write was not found in $(SIM_SRAM_MODEL)" >&2; exit 1; }
	@python3 scripts/sim_cells.py --kit $(SIM_CELL_MODELS) --used-in $(RTL_nbf_array) --out $(TABLE_FAULT_DIR)/cells.v \
	  > $(TABLE_FAULT_DIR)/cells.log 2>&1 || { cat $(TABLE_FAULT_DIR)/cells.log >&2; exit 1; }
	@start=$$SECONDS; status=0; \
	  $(SIM_COMMAND) $(RTL_nbf_array) $(TABLE_FAULT_DIR)/fakeram_256x128.v $(TABLE_FAULT_DIR)/cells.v \
	    tb/nbf_array_tb.sv --top nbf_array_tb +define+TABLE_FAULT +test=table_fault \
	    +cases=tests/cases +period_ns=0.68 > $(TABLE_FAULT_DIR)/sim.log 2>&1 || status=$$?; \
	  grep -E '^table SRAM|^BENCH' $(TABLE_FAULT_DIR)/sim.log; \
	  echo "table fault: $$((SECONDS - start)) s, log in $(TABLE_FAULT_DIR)/sim.log"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(TABLE_FAULT_DIR)/sim.log \
	    || grep -q '^BENCH FAIL' $(TABLE_FAULT_DIR)/sim.log; then echo "nbf_array-table-fault failed" >&2; exit 1; fi
