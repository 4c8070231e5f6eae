#!/bin/sh
# Released files against their recorded hashes

action=$1
record=$2
root=$3
shift 3

# Write the record
# Each line holds a file's SHA-256 and its path under the build root, as sha256sum writes them.
if [ "$action" = write ]; then
  header=$1
  shift
  for file in "$@"; do
    if [ ! -f "$root/$file" ]; then
      echo "FAIL released: $root/$file is missing, so no record is written"
      exit 1
    fi
  done
  {
    echo "# $header"
    (cd "$root" && sha256sum "$@")
  } > "$record.new" || { echo "FAIL released: the record could not be written"; exit 1; }
  mv "$record.new" "$record"
  echo "released: wrote $(grep -c -v '^#' "$record") hashes to $record"
  exit 0
fi

if [ "$action" != check ]; then
  echo "released: unknown action '$action', give write or check"
  exit 1
fi

# Compare every recorded file
if [ ! -f "$record" ]; then
  echo "FAIL released: no record $record"
  exit 1
fi
echo "released: $root against $record"
failed=0
count=0
number=0
while IFS= read -r line; do
  number=$((number + 1))
  case $line in
    '#'*) continue ;;
  esac
  hash=$(echo "$line" | sed -n -E 's/^([0-9a-f]{64})  ([^ ].*)$/\1/p')
  file=$(echo "$line" | sed -n -E 's/^([0-9a-f]{64})  ([^ ].*)$/\2/p')
  if [ -z "$hash" ] || [ -z "$file" ]; then
    echo "FAIL released: line $number of $record is not a hash and a path"
    failed=1
    continue
  fi
  count=$((count + 1))
  if [ ! -f "$root/$file" ]; then
    echo "FAIL released: $root/$file is missing"
    failed=1
    continue
  fi
  actual=$(sha256sum < "$root/$file" | cut -d ' ' -f 1)
  if [ "$actual" = "$hash" ]; then
    echo "released: $file equal"
  else
    echo "FAIL released: $root/$file differs from the record"
    failed=1
  fi
done < "$record"

if [ "$count" -eq 0 ]; then
  echo "FAIL released: $record lists no file"
  exit 1
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS released: all $count files equal the record"
