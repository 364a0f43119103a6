# POWER REPORT
# The command's power figures, power by unit, and the core clock gating in the workload's window.
POWER_SIGNOFF ?= build/signoff/kultarr_fcm
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_REPORT ?= build/checks/power_report.txt
POWER_SCRIPT = python3 scripts/power_report.py --config signoff/kultarr_fcm.toml --core rtl/fcm_core.sv

.PHONY: power-report power-report-bad

power-report:
	rm -f $(POWER_REPORT)
	$(POWER_SCRIPT) $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --out $(POWER_REPORT)

# A copy of the sign-off folder whose instances.tsv ends in a row cut short, once as a row that
# lacks its last field and once as a file cut five bytes into its 1001st row. A cut at a fixed
# byte count fell on a line end in run l35 and tested nothing.
POWER_BAD := $(dir $(POWER_REPORT))power_report_bad

power-report-bad:
	@test -f $(POWER_SIGNOFF)/power/instances.tsv || { echo "FAIL  $(POWER_SIGNOFF)/power/instances.tsv is missing"; exit 1; }
	rm -rf $(POWER_BAD)
	for case in row cut; do \
	  mkdir -p $(POWER_BAD)/$$case/power; \
	  for path in $(abspath $(POWER_SIGNOFF))/*; do test $$(basename $$path) = power || ln -s $$path $(POWER_BAD)/$$case/ || exit 1; done; \
	  for path in $(abspath $(POWER_SIGNOFF))/power/*; do test $$(basename $$path) = instances.tsv || ln -s $$path $(POWER_BAD)/$$case/power/ || exit 1; done; \
	done
	head -n -1 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/row/power/instances.tsv
	cat tests/cases/power_report/cut_row.tsv >> $(POWER_BAD)/row/power/instances.tsv
	! $(POWER_SCRIPT) $(POWER_BAD)/row --netlist $(POWER_NETLIST) > $(POWER_BAD)/row.log 2>&1
	grep 'FAIL  .*instances.tsv line [0-9]* not understood' $(POWER_BAD)/row.log
	head -c $$(( $$(head -n 1000 $(POWER_SIGNOFF)/power/instances.tsv | wc -c) + 5 )) $(POWER_SIGNOFF)/power/instances.tsv \
	  > $(POWER_BAD)/cut/power/instances.tsv
	! $(POWER_SCRIPT) $(POWER_BAD)/cut --netlist $(POWER_NETLIST) > $(POWER_BAD)/cut.log 2>&1
	grep -E 'FAIL  .*instances.tsv (does not end with a newline|line [0-9]* not understood)' $(POWER_BAD)/cut.log
