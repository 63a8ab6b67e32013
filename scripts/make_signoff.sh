#!/usr/bin/env bash
# make signoff: rebuild both levels to GDS, run the whole sign-off on each, and the project's own checks.
#
# The partition is signed off first, because the top reads its layout, views and verdict. Each group of
# checks runs beside the work that it does not depend on: the reset checks (RTL only) beside the
# partition's build, the partition's clock check beside its sign-off, and the top's checks beside the
# top's sign-off (none of them reads a sign-off report), the idle-power check, the longest (62 minutes
# on release-6's files), in a group of its own. A failed build, sign-off or check is listed in
# the checks folder's file 'failed', and the script fails once every group has ended.
#
# Environment (set by the Makefile): SIGNOFF, SIGNOFF_FLAGS, SIGNOFF_OUT, CHECKS_LOG,
# SIGNOFF_CHECKS_RTL, SIGNOFF_CHECKS_LINK, SIGNOFF_CHECKS_TOP, SIGNOFF_CHECKS_POWER.

set -u
for name in SIGNOFF SIGNOFF_OUT CHECKS_LOG SIGNOFF_CHECKS_RTL SIGNOFF_CHECKS_LINK SIGNOFF_CHECKS_TOP SIGNOFF_CHECKS_POWER; do
    if [ -z "${!name:-}" ]; then
        echo "make_signoff: $name is not set"
        exit 2
    fi
done
flags=${SIGNOFF_FLAGS:-}
failed=$CHECKS_LOG/failed
mkdir -p "$CHECKS_LOG"
rm -f "$failed"

# Run the given checks one after another, each logged in CHECKS_LOG
run_checks() {
    local check
    for check in "$@"; do
        echo "checks: $check"
        if make --no-print-directory "$check" RESET_SWEEP=long > "$CHECKS_LOG/$check.log" 2>&1; then
            echo "checks: $check PASS"
        else
            echo "checks: $check FAIL"
            echo "$check" >> "$failed"
        fi
    done
}

# shellcheck disable=SC2086
run_checks $SIGNOFF_CHECKS_RTL &
rtl_checks=$!
if make -f flow/flow.mk link-final; then
    # shellcheck disable=SC2086
    run_checks $SIGNOFF_CHECKS_LINK &
    link_checks=$!
    # shellcheck disable=SC2086
    $SIGNOFF run signoff/mvr_link.toml -j 4 $flags --out "$SIGNOFF_OUT/mvr_link" || echo "signoff mvr_link" >> "$failed"
    if make -f flow/flow.mk top-final; then
        # shellcheck disable=SC2086
        run_checks $SIGNOFF_CHECKS_TOP &
        top_checks=$!
        # shellcheck disable=SC2086
        run_checks $SIGNOFF_CHECKS_POWER &
        power_checks=$!
        # shellcheck disable=SC2086
        $SIGNOFF run signoff/mvr_top.toml -j 4 $flags --out "$SIGNOFF_OUT/mvr_top" || echo "signoff mvr_top" >> "$failed"
        wait "$top_checks" "$power_checks"
    else
        echo "top-final" >> "$failed"
    fi
    wait "$link_checks"
else
    echo "link-final" >> "$failed"
fi
wait "$rtl_checks"

if [ -s "$failed" ]; then
    echo "failed:"
    cat "$failed"
    exit 1
fi
echo "make signoff: every build, sign-off and check passed"
