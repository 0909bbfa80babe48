# Murphi models of the frame control protocols

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_MODELS := buffer_protocol ring_pipeline

.PHONY: model model-planted

model:
	@for m in $(MURPHI_MODELS); do \
	  murphi/run_model.sh murphi/$$m.m $(MURPHI_BUILD) || exit 1; \
	done

# Each planted bug is a sed edit of one model that the check must catch
model-planted:
	@set -e; tab=$$(printf '\t'); while IFS="$$tab" read -r model edit message; do \
	  case "$$model" in ''|'#'*) continue ;; esac; \
	  copy=$(MURPHI_BUILD)/planted_$$model.m; \
	  mkdir -p $(MURPHI_BUILD); \
	  sed "$$edit" murphi/$$model.m > $$copy; \
	  if cmp -s murphi/$$model.m $$copy; then echo "model-planted: edit did not apply: $$edit"; exit 1; fi; \
	  murphi/run_model.sh $$copy $(MURPHI_BUILD) "$$message"; \
	done < murphi/planted.txt
