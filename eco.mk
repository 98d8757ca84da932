# ----------------------------------------------------------------------
# eco.mk    Sources of the ECO revision
# ----------------------------------------------------------------------

ECO_SRC     := $(B)/eco/src
ECO_FOLDERS := rtl model tb sim tests/models
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(foreach folder,$(ECO_FOLDERS),$(wildcard $(folder)/*)) $(ECO_PATCHES)

.PHONY: eco-src

eco-src: $(ECO_SRC)/.applied

# The copy is made anew whenever a source or a patch changes. A hunk
# must apply exactly, without fuzz, so that a patch made against an
# older main fails here instead of landing in the wrong place.
$(ECO_SRC)/.applied: $(ECO_INPUTS)
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patches in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -rp rtl model tb sim $(ECO_SRC)/
	cp -rp tests/models $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-src: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	        || { echo "eco-src: $$patch does not apply to this checkout"; exit 1; }; \
	done
	touch $@
