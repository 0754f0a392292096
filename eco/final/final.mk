# FINAL DROP SOURCES
# The final revision's RTL and bench are the frozen base's with the patch
# applied, in a copy under build/. The copy is made again when the content of
# the patch or of any base file changes, because the checkout is laid anew
# each session and file dates say nothing.
FINAL_SRC ?= build/fde_final/src
FINAL_PATCH := eco/final/final.patch
FINAL_INPUTS = $(FINAL_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: final-src
final-src:
	@set -e; \
	sum=$$(sha256sum $(FINAL_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(FINAL_SRC)/inputs.sha256 2>/dev/null)" != "$$sum" ]; then \
	  rm -rf $(FINAL_SRC); \
	  mkdir -p $(FINAL_SRC); \
	  cp -r rtl tb $(FINAL_SRC)/; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $(FINAL_SRC) < $(FINAL_PATCH); \
	  echo $$sum > $(FINAL_SRC)/inputs.sha256; \
	  echo "final-src: $(FINAL_SRC) patched"; \
	fi
