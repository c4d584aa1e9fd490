# Proof of the ring node's read map against the register hub

DR29_MAP_PROOF = $(DR29_DIR)/map_proof
DR29_MAP_NODE = $(DR29_MAP_PROOF)/node/ela_readable.svh
DR29_MAP_PLANTED = $(DR29_MAP_PROOF)/planted/ela_readable.svh

# The harness holds four assertions and one for each capture unit, and five covers
DR29_MAP_ASSERTS := 12
DR29_MAP_COVERS := 5

# The planted fault reads capture status word 4 as mapped
DR29_MAP_TERM := return address[2:0] <= 3'd3;
DR29_MAP_WRONG := return address[2:0] <= 3'd4;

.PHONY: dr29-map-proof dr29-map-proof-bad

# Cut readable() out of a node source into an include of its own: source, include
define dr29_map_cut
@mkdir -p $(dir $(2))
@awk '/^  function automatic logic readable\(/,/^  endfunction/' $(1) > $(2)
@[ "$$(grep -c 'function automatic logic readable(' $(2))" = 1 ] && [ "$$(tail -n 1 $(2))" = "  endfunction" ] \
    || { echo "dr29-map-proof: no single readable() in $(1)"; exit 1; }
endef

# Run one task of the map proof on z3, print its verdict and require its model to hold the harness's
# properties: task, kind of property, count
define dr29_map_run
@rm -rf $(DR29_MAP_PROOF)/run_$(1)
@cd eco/dr29 && sby -f --prefix $(CURDIR)/$(DR29_MAP_PROOF)/run map_proof.sby $(1) > $(CURDIR)/$(DR29_MAP_PROOF)/run_$(1).log 2>&1; \
    echo $$? > $(CURDIR)/$(DR29_MAP_PROOF)/run_$(1).status
@grep -E "Assert failed|failed assertion|reached cover|returned|summary: successful|DONE" $(DR29_MAP_PROOF)/run_$(1).log \
    | sed 's/^SBY *[0-9:]* \[[^]]*\] /    /'
@grep -qE '^ +$(3) +[$$]$(2)$$' $(DR29_MAP_PROOF)/run_$(1)/model/design_smt2.log || \
    { echo "dr29-map-proof: the model of task $(1) does not hold $(3) $(2) cells"; exit 1; }
endef

# Require a proof by induction of a task: task
define dr29_map_proved
@[ "$$(cat $(DR29_MAP_PROOF)/run_$(1).status)" = 0 ] && grep -q "DONE (PASS, rc=0)" $(DR29_MAP_PROOF)/run_$(1).log \
    && grep -q "successful proof by k-induction" $(DR29_MAP_PROOF)/run_$(1).log \
    || { echo "dr29-map-proof: FAILED, see $(DR29_MAP_PROOF)/run_$(1).log"; exit 1; }
endef

# Prove for every 16-bit address that the hub answers a read with an address error exactly where the
# node's readable() is false, and that every register read is answered within five cycles, with eight
# comparators a port and with two. Then reach an answer of each kind.
dr29-map-proof: dr29-source
	@echo "dr29-map-proof: readable() of $(DR29_SRC)/rtl/ela_ring_node.sv against the hub and its units"
	$(call dr29_map_cut,$(DR29_SRC)/rtl/ela_ring_node.sv,$(DR29_MAP_NODE))
	$(call dr29_map_run,prove,assert,$(DR29_MAP_ASSERTS))
	$(call dr29_map_proved,prove)
	$(call dr29_map_run,narrow,assert,$(DR29_MAP_ASSERTS))
	$(call dr29_map_proved,narrow)
	$(call dr29_map_run,cover,cover,$(DR29_MAP_COVERS))
	@[ "$$(cat $(DR29_MAP_PROOF)/run_cover.status)" = 0 ] && grep -q "DONE (PASS, rc=0)" $(DR29_MAP_PROOF)/run_cover.log \
	    && [ "$$(grep -c 'summary: *reached cover statement' $(DR29_MAP_PROOF)/run_cover.log)" = $(DR29_MAP_COVERS) ] \
	    || { echo "dr29-map-proof: FAILED, not every cover was reached, see $(DR29_MAP_PROOF)/run_cover.log"; exit 1; }
	@echo "dr29-map-proof: PASSED"

# Plant a wrong term in a copy of readable(), and require the proof to fail on the map assertion at a read
# that the term decides
dr29-map-proof-bad: dr29-source
	$(call dr29_map_cut,$(DR29_SRC)/rtl/ela_ring_node.sv,$(DR29_MAP_NODE))
	@mkdir -p $(dir $(DR29_MAP_PLANTED))
	@python3 -c 'import sys; open(sys.argv[2], "w").write(open(sys.argv[1]).read().replace(sys.argv[3], sys.argv[4]))' \
	    $(DR29_MAP_NODE) $(DR29_MAP_PLANTED) "$(DR29_MAP_TERM)" "$(DR29_MAP_WRONG)"
	@[ "$$(diff $(DR29_MAP_NODE) $(DR29_MAP_PLANTED) | grep -c '^>')" = 1 ] \
	    || { echo "dr29-map-proof-bad: the term \"$(DR29_MAP_TERM)\" is not in readable() once"; exit 1; }
	@echo "dr29-map-proof-bad: \"$(DR29_MAP_WRONG)\" planted in $(DR29_MAP_PLANTED), which must fail"
	$(call dr29_map_run,planted,assert,$(DR29_MAP_ASSERTS))
	@line=$$(grep -n 'assert (reply_addr_error == !readable(outstanding_addr));' eco/dr29/map_check.sv | cut -d: -f1); \
	found=$$(sed -n "s/.*summary: *failed assertion .* at map_check\.sv:\([0-9]*\)\.[-0-9.]* step \([0-9]*\)$$/\1 \2/p" \
	    $(DR29_MAP_PROOF)/run_planted.log | head -n 1); \
	[ "$$(cat $(DR29_MAP_PROOF)/run_planted.status)" = 2 ] && grep -q "DONE (FAIL, rc=2)" $(DR29_MAP_PROOF)/run_planted.log \
	    && [ -n "$$line" ] && [ "$${found% *}" = "$$line" ] \
	    || { echo "dr29-map-proof-bad: FAILED, the planted map did not fail on the map assertion"; exit 1; }; \
	python3 eco/dr29/map_trace.py $(DR29_MAP_PROOF)/run_planted/engine_0/trace.vcd $${found#* } \
	    > $(DR29_MAP_PROOF)/run_planted.trace 2>&1; \
	status=$$?; cat $(DR29_MAP_PROOF)/run_planted.trace; \
	[ $$status -eq 0 ] && grep -qE "the read of 05[0-3][4c] with address error 1$$" $(DR29_MAP_PROOF)/run_planted.trace \
	    || { echo "dr29-map-proof-bad: FAILED, the counterexample is not a read of capture status word 4"; exit 1; }
	@echo "dr29-map-proof-bad: PASSED, the proof fails on the planted term"
