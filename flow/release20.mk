# Release 2.0: the 1.4 GS/s grade, clk_smp at 175 MHz
#
# Release 2.0's sources are release 1.2's with the patches in g14/. Its build
# runs release 1.0's targets in the context of flow/g14_context.mk, under
# build/g14, so that the earlier releases keep their own folders and rules.

G14_MAKE = $(MAKE) --no-print-directory TIEQ_RELEASE=2.0
G14_SRC = build/g14/src
G14_PATCHES = $(sort $(wildcard eco/*.patch)) lp/rtl.patch lp/tb.patch $(sort $(wildcard g14/*.patch))
G14_FROZEN = $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh)

# Patched copy: release 1.1's patches, release 1.2's, then release 2.0's
$(G14_SRC)/inputs.key: FORCE
	$(call content_key,$@,$(G14_PATCHES) $(G14_FROZEN),$(G14_PATCHES))

$(G14_SRC)/applied: $(G14_SRC)/inputs.key
	rm -rf $(G14_SRC)/rtl $(G14_SRC)/model $(G14_SRC)/tb
	cp -r rtl model tb $(G14_SRC)/
	for patch in $(G14_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(G14_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: g14-src
g14-src: $(G14_SRC)/applied

ifeq ($(TIEQ_RELEASE),2.0)
$(sort $(PART_RTL) $(TOP_RTL) $(G14_SRC)/model/tieq_model.sv $(G14_SRC)/tb/tieq_tb.sv): $(G14_SRC)/applied ;
$(SYNTH)/tieq_part/inputs.key $(SYNTH)/tieq_top/inputs.key: $(G14_SRC)/applied
endif
