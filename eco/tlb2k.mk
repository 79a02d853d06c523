# ============================================================================
# tlb2k.mk: RTL of the 2,048-entry derivative
# ============================================================================

TLB2K_PATCH   := eco/tlb2k.patch
TLB2K_RTL_DIR := build/$(TOP)_2k/rtl

.PHONY: 2k-rtl

# The derivative is patched onto B1's sources, with no fuzz and no offset, so
# a patch that no longer fits B1 stops the build. rtl/ is never touched.
2k-rtl: $(TLB2K_RTL_DIR)/.patched

$(TLB2K_RTL_DIR)/.patched: $(B1_RTL_DIR)/.patched $(TLB2K_PATCH)
	rm -rf $(TLB2K_RTL_DIR)
	mkdir -p $(TLB2K_RTL_DIR)
	cp $(B1_RTL_DIR)/*.sv $(TLB2K_RTL_DIR)/
	patch -p1 -d build/$(TOP)_2k --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(TLB2K_PATCH)) > build/$(TOP)_2k/patch.log \
	  || { cat build/$(TOP)_2k/patch.log; exit 1; }
	cat build/$(TOP)_2k/patch.log
	! grep -q offset build/$(TOP)_2k/patch.log
	touch $@
