# check NAME COMMAND...: runs one check into $check_dir and records its verdict
check() {
  local name=$1
  shift
  local log=$check_dir/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$check_dir/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $log" | tee "$check_dir/$name.result"
    tail -n 25 "$log" | sed 's/^/  /'
  fi
}

# a sign-off run passes here when its verdict is PASS, OPEN or PARTIAL; its
# console log goes beside its --out folder, whose parent this makes first
run_signoff() {
  local out=$1
  shift
  mkdir -p "$(dirname "$out")" || return 1
  signoff run "$@" --out "$out" | tee "$out.log"
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

tally() {
  local passed failed
  passed=$(cat "$check_dir"/*.result | grep -c '^PASS')
  failed=$(cat "$check_dir"/*.result | grep -c '^FAIL')
  grep -h '^FAIL' "$check_dir"/*.result
  echo "$passed passed, $failed failed"
  [ "$failed" = 0 ]
}
