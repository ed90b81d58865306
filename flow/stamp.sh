set -e
stamp=$1
kind=$2
source=$3

if [ "$kind" = file ]; then
  text=$(sha256sum < "$source")
else
  text=$source
fi

if [ -f "$stamp" ]; then
  IFS= read -r old < "$stamp" || true
  if [ "$text" = "$old" ]; then
    exit 0
  fi
fi

mkdir -p "${stamp%/*}"
new=$stamp.$$
printf '%s\n' "$text" > "$new"

# A first stamp takes its file's date, or the epoch for a setting, so that
# outputs built before the stamps were kept are judged by date once more
# and not all rebuilt.
if [ ! -f "$stamp" ]; then
  if [ "$kind" = file ]; then
    touch -r "$source" "$new"
  else
    touch -d @0 "$new"
  fi
fi
mv "$new" "$stamp"
