# Power per functional mode

.PHONY: power-mode eco-power-mode power-eco-power-mode

POWER_MODE_BUILD ?= build/power_eco/flow

# Release 1.0 on its own bench
power-mode:
	python3 scripts/power_mode.py --build $(BUILD_DIR) --out build/power_mode

# Releases 1.1 and 1.2 on the patched bench and the cases made by its model
eco-power-mode: eco-source
	python3 scripts/power_mode.py --build $(ECO_BUILD_DIR) --bench $(ECO_SOURCE) --out build/eco_power_mode

power-eco-power-mode: eco-source
	python3 scripts/power_mode.py --build $(POWER_MODE_BUILD) --bench $(ECO_SOURCE) --out build/power_eco_power_mode
