# Flow-to-sign-off correlation of each level's final database
# The flow's timing is taken twice: with the SDC read after the parasitics, as
# the top's ECO stages now read it, and ahead of them, as the partition's flow
# and the top's stages before the ECO still read it.
CORRELATION_DIR := $(CHECKS_DIR)/correlation
CORRELATION_ENV = FLOW_HOME=$(FLOW_HOME) PARTITION_VIEWS=$(PARTITION_DIR) CORNERS="SS FF" THREADS=3

# $(call endpoint_slacks,LEVEL,DATABASE,SPEF,SDC,SDC_FIRST,OUTPUT)
define endpoint_slacks
	$(CORRELATION_ENV) LEVEL=$(1) DATABASE=$(2) SPEF=$(3) SDC=$(4) SDC_FIRST=$(5) OUTPUT=$(6) \
	  $(CHECKS_OPENROAD) flow/checks/endpoint_slacks.tcl > $(6:.tsv=.log) 2>&1 || (tail -5 $(6:.tsv=.log); exit 1)
endef

.PHONY: correlation correlation-test
correlation:
	mkdir -p $(CORRELATION_DIR)
	$(call endpoint_slacks,partition,$(PARTITION_FINAL).odb,$(PARTITION_FINAL).spef,constraints/partition.sdc,0,$(CORRELATION_DIR)/partition_after.tsv)
	$(call endpoint_slacks,partition,$(PARTITION_FINAL).odb,$(PARTITION_FINAL).spef,constraints/partition.sdc,1,$(CORRELATION_DIR)/partition_ahead.tsv)
	$(call endpoint_slacks,cluster,$(CLUSTER_FINAL).odb,$(CLUSTER_FINAL).spef,constraints/cluster.sdc,0,$(CORRELATION_DIR)/cluster_after.tsv)
	$(call endpoint_slacks,cluster,$(CLUSTER_FINAL).odb,$(CLUSTER_FINAL).spef,constraints/cluster.sdc,1,$(CORRELATION_DIR)/cluster_ahead.tsv)
	for level in $(LEVELS); do \
	  python3 flow/checks/correlation.py --level $$level --signoff build/signoff/$$level \
	    --flow "SDC after SPEF=$(CORRELATION_DIR)/$${level}_after.tsv" \
	    --flow "SDC ahead=$(CORRELATION_DIR)/$${level}_ahead.tsv" > $(CORRELATION_DIR)/$$level.rst || exit 1; \
	  cat $(CORRELATION_DIR)/$$level.rst; \
	done

# A flow table that lacks one of sign-off's worst endpoints must stop the table.
correlation-test:
	mkdir -p $(CHECKS_DIR)/test/correlation
	awk -F'\t' '$$1 == "min"' $(CORRELATION_DIR)/partition_after.tsv > $(CHECKS_DIR)/test/correlation/partition.tsv
	awk -F'\t' '$$1 == "max"' $(CORRELATION_DIR)/partition_after.tsv | sort -t"$$(printf '\t')" -k4,4g | tail -n +40 \
	  >> $(CHECKS_DIR)/test/correlation/partition.tsv
	if python3 flow/checks/correlation.py --level partition --signoff build/signoff/partition \
	  --flow "planted=$(CHECKS_DIR)/test/correlation/partition.tsv" > $(CHECKS_DIR)/test/correlation/run.log 2>&1; then \
	  echo "correlation-test: the table was made without the worst setup endpoints"; exit 1; fi
	grep -q "correlation FAILED: .* missing from the planted table" $(CHECKS_DIR)/test/correlation/run.log
	echo "correlation-test: the table stopped on the missing endpoints, as it must"
