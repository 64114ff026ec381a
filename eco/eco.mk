# ============================================================================
# eco.mk
# Patched source copy of the release 1.2 change
# ============================================================================

# rtl/ and tb/ stay as released. make eco-sources copies both into
# build/stq_top_eco/src/ and applies the patches there, in this order.
ECO_DIR     := build/stq_top_eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/queue_empty/rtl.patch eco/queue_empty/tb.patch
ECO_INPUTS  := $(sort $(shell find rtl tb -type f)) $(ECO_PATCHES)
ECO_SUMS    := $(ECO_DIR)/inputs.sha256
ECO_DONE    := $(ECO_SRC)/.patched

.PHONY: eco-sources eco-inputs-always

eco-sources: $(ECO_DONE)

# ----------------------------------------------------------------------------
# Input checksums
# ----------------------------------------------------------------------------

# The list is rewritten only when a checksum changes, so the copy is redone
# only for a changed source or patch, not for a new date on the same file.
$(ECO_SUMS): eco-inputs-always
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Copy and patch
# ----------------------------------------------------------------------------

# The copy is made beside the folder and moved in only once every hunk has
# applied without fuzz, so a failed patch leaves no half-patched sources.
$(ECO_DONE): $(ECO_SUMS)
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -R rtl tb $(ECO_SRC).new/
	for file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $(CURDIR)/$$file || exit 1; \
	done
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@
