MODEL_BUILD := build/model
MODEL_RULES_CAUGHT := floor_terms truncate_presum

cases:
	$(PYTHON) -B model/gen_cases.py tests/cases

# Each deliberately wrong arithmetic rule must make the model test fail, so the test is seen to catch it.
# A run that stops before its closing line counts as an error, not as a catch.
model-test:
	$(PYTHON) -B model/test_model.py
	@mkdir -p $(MODEL_BUILD)
	@for rule in $(MODEL_RULES_CAUGHT); do \
	  log=$(MODEL_BUILD)/wrong_rule_$$rule.log; \
	  echo "model test with wrong rule $$rule, expected to fail"; \
	  if $(PYTHON) -B model/test_model.py --rule $$rule --show 3 > $$log 2>&1; then \
	    cat $$log; \
	    echo "wrong rule $$rule was not caught"; \
	    exit 1; \
	  fi; \
	  cat $$log; \
	  if ! tail -n 1 $$log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
	    echo "wrong rule $$rule run did not complete"; \
	    exit 1; \
	  fi; \
	done
	@echo "model test passed and caught every wrong rule"
