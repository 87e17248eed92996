# MODEL CHECKER PROOF OF THE MAP BANK'S PENDING-UPDATE BUFFER
FORMAL_SOURCE ?= tb/formal
FORMAL_DIR ?= build/formal
FORMAL_CPUS ?= $(OWNCHECK_CPUS)
FORMAL_JOBS ?= 3
# A proof task took over 240 s while sign-off ran its faults beside it, so the task time-out is 600 s
FORMAL_TIMEOUT ?= 900

.PHONY: check-map-buffer

# The job runs from its own folder, since its file paths are relative to where it runs. A task passes only
# on its own PASS, so an error, a time-out, an undecided proof or a missing tool fails the check.
check-map-buffer:
	rm -rf $(FORMAL_DIR)/map_buffer*
	mkdir -p $(FORMAL_DIR)
	@status=0; \
	( cd $(FORMAL_SOURCE) && timeout $(FORMAL_TIMEOUT) taskset -c $(FORMAL_CPUS) sby -f -j $(FORMAL_JOBS) \
	    --prefix $(abspath $(FORMAL_DIR))/map_buffer map_buffer.sby ) > $(FORMAL_DIR)/map_buffer.log 2>&1 || status=1; \
	tclsh $(FORMAL_SOURCE)/map_buffer_report.tcl $(FORMAL_SOURCE)/map_buffer.sby $(FORMAL_DIR)/map_buffer \
	  > $(FORMAL_DIR)/map_buffer.txt 2>&1 || status=1; \
	$(call owncheck_verdict,$(FORMAL_DIR)/map_buffer.txt,check-map-buffer) \
	|| { grep -E 'ERROR|Error' $(FORMAL_DIR)/map_buffer.log | head -5; exit 1; }
