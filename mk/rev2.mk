# Revision 2's sources: the frozen rtl/, tb/ and model/ copied to build/source_rev2, with the
# patches of revision 1 and then of revision 2 applied there in name order. Both grades of
# revision 2 are synthesized from this copy, and its bench and model are those of their
# sign-off configurations and own checks.
REV2_PATCHES := $(sort $(wildcard eco/rev1/*.patch)) $(sort $(wildcard eco/rev2/*.patch))
REV2_STAMP := build/stamps_rev2/source.sha

.PHONY: rev2-source
rev2-source: $(REV2_SOURCE)/applied

$(REV2_STAMP): FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(REV2_PATCHES) $(RTL_NAMES) $(sort $(wildcard tb/*.sv model/*.sv)) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# A patch that does not apply stops the build.
$(REV2_SOURCE)/applied: $(REV2_STAMP)
	rm -rf $(REV2_SOURCE)
	mkdir -p $(REV2_SOURCE)
	cp -r rtl tb model $(REV2_SOURCE)/
	for patch in $(REV2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REV2_SOURCE) < $$patch || exit 1; done
	printf '%s\n' $(REV2_PATCHES) > $@
