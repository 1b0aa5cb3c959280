# Release 1.1, the link drain: an ECO on the routed top of release 1.0.1.
# The frozen RTL and testbench stay as they are, and the ECO's changes are
# patches in eco/ that we apply to a copy of them.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	echo $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied.txt

.PHONY: eco-src
include tools/eco.mk
