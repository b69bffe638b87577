#!/usr/bin/env bash
# deliberate test bug: plants one fault of A1's new logic in the RTL copies that make a1-sources writes
set -euo pipefail
make -s a1-sources > /dev/null
file=build/a1/rtl/kpr_ahb.sv

case "$1" in
    status_without_core_reset)
        sed -i 's/kp_valid_hclk & core_rst_hclk_n,/kp_valid_hclk,/' "$file"
        grep -q '{27.d0, kp_valid_hclk, ~core_rst_hclk_n' "$file"
        ;;
    synchronizer_without_reset)
        sed -i '/u_kp_valid_sync (/,/);/s/\.rst_n(hresetn)/.rst_n(1'"'"'b1)/' "$file"
        grep -A2 'u_kp_valid_sync (' "$file" | grep -q "rst_n(1'b1)"
        ;;
    synchronizer_one_stage)
        sed -i '/u_kp_valid_sync (/,/);/s/\.q    (kp_valid_hclk)/.q    ()/' "$file"
        sed -i 's/^  logic        kp_valid_hclk;/  logic        kp_valid_hclk;\n  assign kp_valid_hclk = u_kp_valid_sync.stage1_q;/' "$file"
        grep -q 'assign kp_valid_hclk = u_kp_valid_sync.stage1_q;' "$file"
        ;;
    *)
        echo "error: unknown fault $1"
        exit 1
        ;;
esac
