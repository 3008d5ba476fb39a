#!/bin/sh
# Four-state run verdict

set -eu
set -f

# Arguments: LOG SIMULATOR_STATUS
log=$1
status=$2
outputs="lsu_req_ready lsu_rsp_valid net_tx_valid net_tx_vc net_rx_credit[0] net_rx_credit[1] ring_out_valid
scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]"

if [ ! -s "$log" ]; then
    echo "four_state: FAIL, no simulation log $log"
    exit 1
fi

# Require a report of every control output, known in every sample
failed=0
for output in $outputs; do
    line=$(grep -F "four_state: $output " "$log" | tail -n 1 || true)
    case $line in
        "four_state: $output known in all "*)
            echo "$line"
            ;;
        "")
            echo "four_state: FAIL, $output is not reported"
            failed=$((failed + 1))
            ;;
        *)
            echo "$line"
            failed=$((failed + 1))
            ;;
    esac
done

# The run must have ended by itself with the bench's own verdict
grep '^ERROR' "$log" | head -20 || true
if [ "$status" != 0 ]; then
    echo "four_state: FAIL, the simulator ended with status $status"
    failed=$((failed + 1))
fi
if grep -q 'BENCH FAIL' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
    echo "four_state: FAIL, the testbench did not pass, see $log"
    failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
    echo "four_state: FAIL, $failed findings"
    exit 1
fi
echo "four_state: PASS, no control output unknown after the resets"
