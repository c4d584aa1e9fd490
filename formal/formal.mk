# Formal proofs

FORMAL_BUILD := $(BUILD)/formal

.PHONY: formal

# Prove the outbound handshake and reach each of its covers, then prove the capture pointers
formal:
	mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/chan_out_prove chan_out.sby prove
	cd formal && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/chan_out_cover chan_out.sby cover
	cd formal && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/capture_prove capture.sby
