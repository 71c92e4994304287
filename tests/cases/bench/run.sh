#!/usr/bin/env bash
# Bad inputs for the bench's own checks (make bench-cases): each run must fail with its message.
# The argument is the build folder (make's BUILD); the mutants are built under it, never in rtl/.
set -u
cd "$(dirname "$0")/../../.."
build=${1:-build}
work=$build/bench/cases
mkdir -p $work
failed=0

expect_failure() {
  local name=$1 binary=$2 message=$3
  shift 3
  $binary "$@" +period_ns=0.888 > $work/$name.log 2>&1
  local code=$?
  if grep -q 'BENCH FAIL\|%Error' $work/$name.log && grep -q "$message" $work/$name.log; then
    echo "$name: fails as expected ($(grep -m 1 "$message" $work/$name.log | sed 's/^ *//'))"
  else
    echo "$name: MISSED (exit $code, no '$message' in $work/$name.log)"
    failed=$((failed + 1))
  fi
}

if ! make --no-print-directory bench-build BUILD=$build > $work/build.log 2>&1; then
  echo "bench cases: FAIL, the bench does not build (see $work/build.log)"
  exit 1
fi

# BUF_BASE_LO written again, with its own value, while traffic runs
expect_failure buf_base_in_traffic $build/bench/obj/Vgro_tb "written while not idle" \
  +test=random +seed=1 +buf_base_in_traffic

# Mutants of the egress bank picker, run with the RTL's own assertions off (as sign-off's mutants
# are), so that the bench's egress pick monitor must catch them. With kind=x a mutant is built as
# make bench-x builds the bench, with the RTL's explicit X given values at run time.
mutant() {
  local name=$1 file=$2 edit=$3 message=$4
  shift 4
  local target=bench-build obj=obj
  if [ "${kind:-}" = x ]; then
    target=bench-x-build
    obj=xobj
  fi
  local copy=$work/$name/$(basename $file)
  mkdir -p $work/$name
  sed "$edit" $file > $copy
  if cmp -s $file $copy; then
    echo "$name: MISSED (the edit did not apply)"
    failed=$((failed + 1))
    return
  fi
  local sources="rtl/gro_pkg.sv $(ls rtl/*.sv | grep -v "^rtl/gro_pkg.sv$\|^$file$" | sort | tr '\n' ' ')$copy $(ls rtl/models/*.sv | sort | tr '\n' ' ')"
  if ! make --no-print-directory $target BUILD=$work/$name BENCH_RTL="$sources" > $work/$name/build.log 2>&1; then
    echo "$name: MISSED (no build, see $work/$name/build.log)"
    failed=$((failed + 1))
    return
  fi
  expect_failure $name $work/$name/bench/$obj/Vgro_tb "$message" "$@"
}

# the pick among full skid buffers takes the present round-robin pointer instead of the next one
mutant full_pick_present_pointer rtl/gro_writer_egress.sv \
  's/u_pick_full (.want(want_full), .first(write_rr_next)/u_pick_full (.want(want_full), .first(write_rr)/' \
  "egress pick:" +test=egress +verilator+noassert
# every level's pick takes the present pointer
mutant pick_present_pointer rtl/gro_writer_egress.sv 's/\.first(write_rr_next)/.first(write_rr)/' \
  "egress pick:" +test=egress +verilator+noassert

# The window select toggles its top bit in every cycle of a window access, so that the access's
# capture follows a change of the select, which the top's multicycle path does not allow
mutant window_select_in_access rtl/gro_regs_bank.sv \
  's/^      window_sel <= value\[4:0\];$/      window_sel <= value[4:0];\n    end else if (state == ACCESS) begin\n      window_sel <= {~window_sel[4], window_sel[3:0]};/' \
  "window select:" +test=bist +verilator+noassert

# The slice's first fold of a running word sum keeps bit 16 of its own input, so that the checksum
# check and the merged checksum are one off whenever that fold carries, as in run merge's
# segments built for it
mutant fold_keeps_bit16 rtl/gro_slice_pipe.sv \
  "s/partial = {1'b0, value\[15:0\]} + 17/partial = {1'b0, value[16:0]} + 17/" \
  "does not verify" +test=merge +verilator+noassert

# The BIST engine's check leaves reset valid, so that what a macro's read port holds through the
# reset counts as a failed read. The macro models leave that port unknown, which the plain build
# reads as zeros, so only the build of make bench-x, here with all ones, can show it.
kind=x mutant check_valid_out_of_reset rtl/gro_mbist.sv \
  "s/^      error_valid <= 1'b0;\$/      error_valid <= 1'b1;/" \
  "after rst_n" +test=core_reset +verilator+noassert +verilator+rand+reset+1

[ $failed -eq 0 ]
