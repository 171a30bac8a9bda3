# ECO SOURCES
# The frozen RTL and bench stay as they are. Each ECO's patches in eco/ are
# applied to a copy of rtl/ and tb/, and the copy gets a design description
# of its own, which the ECO's synthesis and sign-off read.
ECO := svc_eco1
ECO_BUILD := build/$(ECO)
ECO_SOURCES := $(ECO_BUILD)/sources
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)
$(ECO_DESIGN): design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch; done
	python3 scripts/eco_sources.py design.json $(ECO_SOURCES) $@
