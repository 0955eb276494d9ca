# Formal proofs of surviving mutants

BUILD ?= build
FORMAL_BUILD = $(BUILD)/formal
FORMAL_JOBS ?= 4
FORMAL_TIMEOUT ?= 900
TRELLIS_RTL = rtl/dq_trellis.sv
TRELLIS_PROOF = tests/formal/trellis_m106.sby tests/formal/trellis_m106_miter.sv \
  tests/formal/icg_asap7_model.sv tests/formal/run_trellis_proof.sh
TRELLIS_RUN = bash tests/formal/run_trellis_proof.sh --timeout $(FORMAL_TIMEOUT) --jobs $(FORMAL_JOBS)

.PHONY: proof-mutant106 proof-mutant106-bad proof-mutant106-every-slot

# derive a mutant from the trellis RTL with the staged load condition replaced by $(1)
# Each sed must change exactly one line, so an edit of the RTL that moves or
# duplicates the staged load stops the proof instead of proving something else.
define derive_trellis_mutant
	@mkdir -p $(@D)
	@echo "formal: deriving $@ with the staged load on ($(1))"
	@cp $(TRELLIS_RTL) $@.rtl
	@sed 's/^module dq_trellis (/module dq_trellis_m106 (/' $@.rtl > $@.renamed
	@test "$$(diff $@.rtl $@.renamed | grep -c '^[<>]')" -eq 2 || \
	  { echo "formal: renaming the module did not change exactly one line"; exit 1; }
	@sed "/^ *if (advance) begin\$$/{N;/\n *staged\.take_second <=/s/if (advance) begin/if ($(1)) begin/;}" \
	  $@.renamed > $@.mutated
	@test "$$(diff $@.renamed $@.mutated | grep -c '^[<>]')" -eq 2 || \
	  { echo "formal: the staged load condition did not change on exactly one line"; exit 1; }
	@diff $@.rtl $@.mutated | sed 's/^/formal:   /' || true
	@mv $@.mutated $@
endef

# staged load on every loop clock
$(FORMAL_BUILD)/m106/dq_trellis_m106.sv: $(TRELLIS_RTL) tests/formal/formal.mk
	$(call derive_trellis_mutant,1'b1)

# staged load on every loop clock except an advance
$(FORMAL_BUILD)/m106_bad/dq_trellis_m106.sv: $(TRELLIS_RTL) tests/formal/formal.mk
	$(call derive_trellis_mutant,!advance)

# prove the mutant equal to the RTL on every output the traceback can use
proof-mutant106: $(FORMAL_BUILD)/m106/dq_trellis_m106.sv $(TRELLIS_PROOF)
	@$(TRELLIS_RUN) --name $@ --expect pass --task fresh --mutant $< --out $(FORMAL_BUILD)/m106

# run the same proof on a mutant that loses the staged entry and expect a counterexample
proof-mutant106-bad: $(FORMAL_BUILD)/m106_bad/dq_trellis_m106.sv $(TRELLIS_PROOF)
	@$(TRELLIS_RUN) --name $@ --expect counterexample --task fresh --mutant $< --out $(FORMAL_BUILD)/m106_bad

# compare every window slot and expect the reset write difference
proof-mutant106-every-slot: $(FORMAL_BUILD)/m106/dq_trellis_m106.sv $(TRELLIS_PROOF)
	@$(TRELLIS_RUN) --name $@ --expect counterexample --task every_slot --mutant $< \
	  --out $(FORMAL_BUILD)/m106_every_slot
