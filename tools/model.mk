MODEL_BUILD := build/model
MODEL_SOURCES := model/hsel_model_pkg.sv tests/model_check_tb.sv

.PHONY: model-check

# build/ is a link out of the checkout, so sources are named by absolute path from inside it
model-check: $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)
	cd $(MODEL_BUILD) && poppy sim --threads 1 $(addprefix $(CURDIR)/,$(MODEL_SOURCES)) \
	  --top model_check_tb --seed 1 > model_check.log 2>&1; \
	  status=$$?; cat model_check.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' model_check.log
