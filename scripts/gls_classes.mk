# ==========================================================================
# gls_classes.mk
# Self-test of the violation classes
# ==========================================================================

.PHONY: test-gls-classes gls-classes-trial

GLS_CLASSES_OUT    ?= $(CHECK_BUILD)/gls_classes_test
GLS_CLASSES_TRIAL  ?= $(CHECK_BUILD)/gls_classes_trial
GLS_CLASSES_SOURCE ?= $(CHECK_BUILD)/gatesim_bist_entry

# The release 3.0 trial (bist and resets, slow corner) run again with the
# clear and sync logs, which the trial itself did not write
$(GLS_CLASSES_TRIAL)/crossings.txt: signoff/urial_eq.toml scripts/gls_classes.py $(TOP_FINAL_NETLIST) \
        $(CHANNEL_FINAL_NETLIST)
	mkdir -p $(@D)
	$(PYTHON) scripts/gls_classes.py crossings --toml signoff/urial_eq.toml --top $(TOP_FINAL_NETLIST) \
	    --channel $(CHANNEL_FINAL_NETLIST) --out $@

$(GLS_CLASSES_TRIAL)/done: $(GLS_CLASSES_TRIAL)/crossings.txt tests/gls_clear_log.sv tests/gls_sync_log.sv \
        tests/gls_classes_trial.py
	rm -f $@
	$(PYTHON) scripts/gls_classes.py probes --list $< --out $(GLS_CLASSES_TRIAL)/gls_probes.sv
	$(PYTHON) tests/gls_classes_trial.py --source $(GLS_CLASSES_SOURCE) --channel $(CHANNEL_FINAL_NETLIST) \
	    --probes $(GLS_CLASSES_TRIAL)/gls_probes.sv --test bist --test resets --out $(GLS_CLASSES_TRIAL)
	touch $@

gls-classes-trial: $(GLS_CLASSES_TRIAL)/done

test-gls-classes: $(GLS_CLASSES_TRIAL)/done
	$(PYTHON) tests/gls_classes_test.py --toml signoff/urial_eq.toml --top $(TOP_FINAL_NETLIST) \
	    --channel $(CHANNEL_FINAL_NETLIST) --trial $(GLS_CLASSES_TRIAL) --out $(GLS_CLASSES_OUT)
