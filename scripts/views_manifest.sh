#!/bin/bash
# Manifest of the hand-off views: views_manifest.sh FOLDER FILE...
set -euo pipefail

folder=$1
shift
cd "$folder"

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "views_manifest: $folder/$file is missing" >&2
    exit 1
  fi
  echo "$file $(stat -c %s "$file") $(sha256sum "$file" | cut -d ' ' -f 1)"
done > MANIFEST.next
mv MANIFEST.next MANIFEST
