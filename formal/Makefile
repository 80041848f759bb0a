# Formal proofs

SBY ?= sby
BUILD := ../build/formal
ECO_FIFO := ../build/eco/source/rtl/response_fifo.sv

.PHONY: all forward-read forward-read-bad settle-count settle-count-bad fifo-pointers fifo-pointers-bad \
        fifo-pointers-eco

all: forward-read forward-read-bad settle-count settle-count-bad fifo-pointers fifo-pointers-bad fifo-pointers-eco

# Prove the forward read register is loaded by a read before any use after reset
forward-read:
	@mkdir -p $(BUILD)
	@echo "[formal] forward_read: proof and covers"
	$(SBY) -f forward_read.sby --prefix $(BUILD)/forward_read rtl cover
	@grep -q '^PASS' $(BUILD)/forward_read_rtl/status
	@grep -q '^PASS' $(BUILD)/forward_read_cover/status
	@echo "[formal] forward_read: PASS"

# Run the same proof on a gain unit whose valid pipeline ignores reset, which must fail
forward-read-bad:
	@mkdir -p $(BUILD)/bad
	@echo "[formal] forward_read: proof on a bad gain unit, failure expected"
	sed "s/^      sample_valid <= '0;/      sample_valid <= {sample_valid[15:10], stage9_sample};/" ../rtl/gain.sv > $(BUILD)/bad/gain.sv
	@! cmp -s ../rtl/gain.sv $(BUILD)/bad/gain.sv || { echo "[formal] gain.sv not changed, the reset line has moved"; exit 1; }
	$(SBY) -f forward_read.sby --prefix $(BUILD)/forward_read bad || true
	@grep -q '^FAIL' $(BUILD)/forward_read_bad/status
	@echo "[formal] forward_read: bad gain unit caught"

# Prove the settle count is loaded before any state that reads it
settle-count:
	@mkdir -p $(BUILD)
	@echo "[formal] settle_count: proof and cover"
	$(SBY) -f settle_count.sby --prefix $(BUILD)/settle_count rtl cover
	@grep -q '^PASS' $(BUILD)/settle_count_rtl/status
	@grep -q '^PASS' $(BUILD)/settle_count_cover/status
	@echo "[formal] settle_count: PASS"

# Run the same proof on a sequencer that leaves reset counting, which must fail
settle-count-bad:
	@mkdir -p $(BUILD)/bad
	@echo "[formal] settle_count: proof on a bad sequencer, failure expected"
	sed "s/^      state <= IDLE;/      state <= SETTLE;/" ../rtl/switch_control.sv > $(BUILD)/bad/switch_control.sv
	@! cmp -s ../rtl/switch_control.sv $(BUILD)/bad/switch_control.sv || { echo "[formal] switch_control.sv not changed, the reset line has moved"; exit 1; }
	$(SBY) -f settle_count.sby --prefix $(BUILD)/settle_count bad || true
	@grep -q '^FAIL' $(BUILD)/settle_count_bad/status
	@echo "[formal] settle_count: bad sequencer caught"

# Prove every store address of the response FIFO stays below its depth
fifo-pointers:
	@mkdir -p $(BUILD)
	@echo "[formal] fifo_pointers: proof and cover"
	$(SBY) -f fifo_pointers.sby --prefix $(BUILD)/fifo_pointers rtl cover
	@grep -q '^PASS' $(BUILD)/fifo_pointers_rtl/status
	@grep -q '^PASS' $(BUILD)/fifo_pointers_cover/status
	@echo "[formal] fifo_pointers: PASS"

# Run the same proof on a FIFO whose pointers wrap one entry late, which must fail
fifo-pointers-bad:
	@mkdir -p $(BUILD)/bad
	@echo "[formal] fifo_pointers: proof on a bad FIFO, failure expected"
	sed "s/(pointer == 4'(DEPTH - 1))/(pointer == 4'(DEPTH))/" ../rtl/response_fifo.sv > $(BUILD)/bad/response_fifo.sv
	@! cmp -s ../rtl/response_fifo.sv $(BUILD)/bad/response_fifo.sv || { echo "[formal] response_fifo.sv not changed, the wrap line has moved"; exit 1; }
	$(SBY) -f fifo_pointers.sby --prefix $(BUILD)/fifo_pointers bad || true
	@grep -q '^FAIL' $(BUILD)/fifo_pointers_bad/status
	@echo "[formal] fifo_pointers: bad FIFO caught"

# Stop if the patched copy is missing, which make eco-source at the top writes
$(ECO_FIFO):
	@echo "[formal] $@ missing, run make eco-source at the top first"
	@exit 1

# Run the proof and cover on release 1.1's FIFO
fifo-pointers-eco: $(ECO_FIFO)
	@mkdir -p $(BUILD)
	@echo "[formal] fifo_pointers: proof and cover on release 1.1"
	$(SBY) -f fifo_pointers.sby --prefix $(BUILD)/fifo_pointers eco eco_cover
	@grep -q '^PASS' $(BUILD)/fifo_pointers_eco/status
	@grep -q '^PASS' $(BUILD)/fifo_pointers_eco_cover/status
	@echo "[formal] fifo_pointers: release 1.1 PASS"
