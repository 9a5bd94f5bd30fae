# Murphi models

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := link_pipeline epoch_switch

.PHONY: model model-broken

# check both models, stopping at the first that fails
model:
	@for m in $(MURPHI_MODELS); do \
	  bash $(MURPHI_DIR)/run_model.sh $(MURPHI_DIR)/$$m.m $(MURPHI_BUILD) || exit 1; \
	done

# run every broken variant, each must fail with its own error
model-broken:
	@python3 $(MURPHI_DIR)/variants.py $(MURPHI_BUILD)/broken
	@failed=0; \
	while IFS='	' read -r name file expected; do \
	  bash $(MURPHI_DIR)/run_model.sh $$file $(MURPHI_BUILD)/broken "$$expected" || failed=$$((failed + 1)); \
	done < $(MURPHI_BUILD)/broken/manifest.txt; \
	if [ $$failed -ne 0 ]; then echo "model-broken: $$failed variants did not fail as expected"; exit 1; fi
