# ============================================================================
# stamp.mk
# Content stamps, so stages rerun on changed content only
# ============================================================================

# content_stamp STAMP, FILES
#
# The stamp is rewritten only when the checksums of the files change, so a
# file that is touched or rewritten with the same content reruns nothing.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:
