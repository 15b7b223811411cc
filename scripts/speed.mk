# ==========================================================================
# speed.mk
# Timing study of final layouts at the new period
# ==========================================================================

.PHONY: speed-study speed-sdc

# Build folder whose final databases are timed, with eq_channel/final,
# eq_channel/abstract and urial_eq/final in it
SPEED_BUILD   ?= build
SPEED_VIEWS   ?= $(SPEED_BUILD)/eq_channel/abstract
SPEED_SDC_DIR ?= constraints
SPEED_OUT     ?= build/speed
SPEED_LEVELS  ?= channel top flat
SPEED_MODES   ?= func mbist shift capture
SPEED_CORNERS ?= slow fast
SPEED_LABEL   ?=
SPEED_CSV     ?=

# Set to 1 to read the records of an earlier run in SPEED_OUT again
SPEED_REUSE   ?=

# Two sessions side by side, each on half the threads
SPEED_JOBS    ?= 2
SPEED_ROUTER  ?= $(PNR) -threads $(shell echo $$(( $(THREADS) / $(SPEED_JOBS) > 0 ? $(THREADS) / $(SPEED_JOBS) : 1 ))) \
                 -no_splash -exit

speed-study:
	$(PYTHON) scripts/speed_study.py --router "$(SPEED_ROUTER)" --build $(SPEED_BUILD) --views $(SPEED_VIEWS) \
	    --sdc-dir $(SPEED_SDC_DIR) --root-gate $(CHANNEL_ROOT_GATE) --out $(SPEED_OUT) \
	    --levels "$(SPEED_LEVELS)" --modes "$(SPEED_MODES)" --corners "$(SPEED_CORNERS)" --jobs $(SPEED_JOBS) \
	    $(if $(SPEED_LABEL),--label $(SPEED_LABEL)) $(if $(SPEED_CSV),--csv $(SPEED_CSV)) \
	    $(if $(SPEED_REUSE),--reuse)

# Constraints of an earlier commit, to time its layouts as they were
# signed off
SPEED_SDC_COMMIT ?= 1822ed1
SPEED_SDC_OUT    ?= build/speed-sdc-$(SPEED_SDC_COMMIT)

speed-sdc:
	mkdir -p $(SPEED_SDC_OUT)
	git show $(SPEED_SDC_COMMIT):constraints/eq_channel.sdc > $(SPEED_SDC_OUT)/eq_channel.sdc
	git show $(SPEED_SDC_COMMIT):constraints/urial_eq.sdc > $(SPEED_SDC_OUT)/urial_eq.sdc
