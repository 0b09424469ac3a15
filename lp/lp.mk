# LOW-POWER DERIVATIVE
# corinna_zc-lp (GRADE=lp) is the released RTL with the patches of the ECO slot_writeback and its own, lp/rtl.patch and
# lp/bench.patch where it exists. eco-sources applies them, in that order, to copies in build/lp, which its
# synthesis, bench and sign-off read. It is laid out as a new base on the 1.0 outline, so no ECO stage runs on it.
ifeq ($(VARIANT),lp)
SOURCE_ECO := slot_writeback
SOURCE_DIR := $(BUILD)/lp
SOURCE_PATCHES := $(strip lp/rtl.patch $(wildcard lp/bench.patch))

signoff: eco-sources
endif
