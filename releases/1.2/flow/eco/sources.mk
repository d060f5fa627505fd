# release 1.2 sources
# The frozen RTL, bench and receiver model are copied under the release's build folder and the patches in eco/
# are applied there, so that rtl/, tb/ and model/ stay those of release 1.1.
ECO_RELEASE := pyrenees_tcon_1p2
ECO_SOURCE_DIR := build/$(ECO_RELEASE)/src
ECO_SOURCE_STAMPS := build/$(ECO_RELEASE)/stamps
ECO_PATCHES := eco/release_1p2_rtl.patch eco/release_1p2_bench.patch
ECO_COPIED = $(shell find rtl tb model -type f | sort) designs/$(TOP).json
ECO_TOP_SOURCES = $(addprefix $(ECO_SOURCE_DIR)/,$(TOP_SOURCES))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE_STAMPS)/sources.done

$(ECO_SOURCE_STAMPS)/sources.hash: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) flow/eco/sources.mk,$(ECO_COPIED))

# the design file names the copy wherever it named rtl/, tb/ or model/
$(ECO_SOURCE_STAMPS)/sources.done: $(ECO_SOURCE_STAMPS)/sources.hash
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)/designs
	cp -R rtl tb model $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) -i $(ROOT)/$$patch || exit 1; \
	done
	sed -E 's#"(rtl|tb|model)/#"$(ECO_SOURCE_DIR)/\1/#g' designs/$(TOP).json > $(ECO_SOURCE_DIR)/designs/$(TOP).json
	@touch $@
