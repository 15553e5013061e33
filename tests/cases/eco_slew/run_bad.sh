#!/usr/bin/env bash
# The third route ECO round reads the pins over the slew limit from the
# timing report; its parser (run in OpenROAD's Tcl, with stubs for the
# timing commands) must read a good report and fail on a line that
# it cannot read and on violations counted but not listed.
set -uo pipefail
cd "$(dirname "$0")/../../.."
openroad -no_init -no_splash -exit tests/cases/eco_slew/bad.tcl
