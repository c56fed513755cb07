# Functional ECO 1: the frozen release sources are copied into the build folder and the patches
# of eco/ applied to the copy, so that rtl/, tb/, model/ and tests/ stay as released.
ECO_BUILD   := $(BUILD)/eco1
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests models

.PHONY: eco-src

$(ECO_SRC)/patch.sum: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null) FORCE
	$(call content_hash,eco)

# files.f in the copy names its sources from the repository root
$(ECO_SRC)/files.f: $(ECO_SRC)/patch.sum
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cp $(ECO_SRC)/patch.sum $(ECO_SRC).new/patch.sum
	sed -e 's@^\(rtl/\)@$(ECO_SRC)/\1@' $(ECO_SRC).new/rtl/files.f > $(ECO_SRC).new/files.f
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

eco-src: $(ECO_SRC)/files.f
