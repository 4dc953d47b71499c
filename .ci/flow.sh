#!/usr/bin/env bash
# =============================================================================
# flow.sh : flow through global placement with its checks
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

for tool in make openroad yosys signoff python3; do
  command -v "$tool" >/dev/null || { echo "flow.sh: $tool not installed"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || { echo "flow.sh: FLOW_HOME does not hold ORFS"; exit 1; }

# Synthesis, floorplan, scan swap, global placement and stitching
make gp

# Unconstrained endpoints, SDC warnings, macros and supplies, as the flow sees them
make check-flow STAGE=gp

# Constraints of both modes at every corner, and taps
make early STAGE=gp

# Outline, notch, pin sides, macros, scan chains and routing layers
make check-floorplan STAGE=gp

echo "flow.sh: pass"
