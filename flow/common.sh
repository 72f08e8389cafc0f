# Sourced by the flow scripts, which run from the repository root.

# Sixteen hex digits of a hash over the names and contents of the files given,
# followed by any extra strings after "--".
content_key() {
  local key tmp
  key=$({
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
      [ -f "$1" ] || { echo "missing input $1" >&2; return 1; }
      echo "$1"
      sha256sum < "$1"
      shift
    done
    [ $# -gt 0 ] && shift
    printf '%s\n' "$@"
  } | sha256sum | cut -c1-16) || return 1

  # A stage builds in <key>.tmp.<pid> of its folder. While a live process
  # builds the same key, we wait for its result instead of building it again,
  # because make -j and the planted-fault copies ask for the same stage at once.
  for tmp in build/*/"$key".tmp.*; do
    while [ -d "$tmp" ] && kill -0 "${tmp##*.}" 2>/dev/null; do
      sleep 5
    done
  done
  echo "$key"
}

# Source files named in a Verilog command file, without options.
list_sources() {
  [ -f "$1" ] || { echo "file list $1 not found" >&2; return 1; }
  sed -e 's://.*$::' -e 's:#.*$::' "$1" | tr -s ' \t' '\n' | grep -v -e '^[-+]' -e '^$' || true
}
