# PATCHED SOURCES
# An ECO keeps the frozen RTL and the locked bench as they are. make copies them, applies the ECO's patches to the
# copies, and rewrites a copy only when its content changes, so that synthesis and the bench rerun only then.
ECO_SOURCES := $(BUILD)/eco/$(ECO)
ECO_RTL_PATCH := eco/$(ECO)/rtl.patch
ECO_BENCH_PATCH := eco/$(ECO)/bench.patch

.PHONY: eco-sources
eco-sources:
	@test -f $(ECO_RTL_PATCH) || { echo "eco-sources: no ECO named $(ECO)"; exit 1; }
	@rm -rf $(ECO_SOURCES)/new && mkdir -p $(ECO_SOURCES)/new
	@cp -r rtl tb $(ECO_SOURCES)/new/
	@patch -s -d $(ECO_SOURCES)/new -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	@if [ -f $(ECO_BENCH_PATCH) ]; then patch -s -d $(ECO_SOURCES)/new -p1 --no-backup-if-mismatch < $(ECO_BENCH_PATCH); fi
	@cd $(ECO_SOURCES)/new && find rtl tb -type f | while read -r file; do \
	  mkdir -p ../$$(dirname $$file); cmp -s $$file ../$$file || cp $$file ../$$file; done
	@rm -rf $(ECO_SOURCES)/new
	@echo "eco-sources: $(ECO) patched into $(ECO_SOURCES)"
