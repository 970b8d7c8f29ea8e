# Protocol model checks

BUILD ?= $(CURDIR)/../build/formal
RUN = BUILD=$(BUILD) sh $(CURDIR)/run.sh

all:
	$(RUN) models faults

models messages bank_pipeline faults:
	$(RUN) $@

clean:
	rm -rf $(BUILD)

.PHONY: all models messages bank_pipeline faults clean
