# Runs one named step of a check script: step NAME COMMAND... The log goes to $LOGS/NAME.log and the result, pass
# or fail, to $LOGS/NAME.result.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    echo pass > "$LOGS/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    echo fail > "$LOGS/$name.result"
  fi
}
