#!/usr/bin/env bash
# ECO source copy: the project's files with an ECO's patches applied
# (ECO 1: eco/0*.patch; ECO 2: those, then eco/eco2/0*.patch)
#
# The copy holds the files that git tracks, as they stand in the working tree,
# and the files of eco/ that git does not track yet; build/ is left out. The
# patches apply in the order of their names with patch -p1 --forward
# --fuzz=0; one that does not apply stops the copy with an error and leaves
# no copy. design.json is then re-rooted at the copy (eco/design_paths.py),
# since signoff reads its paths from the project's root.
#
# The copy is made again when the SHA-256 of its file list, of every file's
# content and of the patch list differs from the one written beside it
# (ECO_COPY.sha256).
#
# Settings from the environment: ECO_COPY, the copy's folder relative to the
# project's root (default build/eco1/src); ECO_PATCHES, the patches as globs
# separated by spaces, applied glob by glob and within a glob in the order
# of the names (default eco/0*.patch). A glob that matches no file stops the
# copy with an error.

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

copy="${ECO_COPY:-build/eco1/src}"
patch_globs="${ECO_PATCHES:-eco/0*.patch}"
stamp="$copy.sha256"
list="$copy.files"
staging="$copy.staging"

mkdir -p "$(dirname "$copy")"

# The files, one a line, sorted; build/ is left out
{
    git ls-files --cached
    git ls-files --others --exclude-standard -- eco
} | grep -v -E '^build(/|$)' | LC_ALL=C sort -u > "$list.new"

missing=0
while IFS= read -r file; do
    if [[ ! -f "$file" ]]; then
        echo "eco_copy: $file is tracked but missing from the working tree"
        missing=1
    fi
done < "$list.new"
if [[ "$missing" -ne 0 ]]; then
    exit 1
fi

# Content hash: each file's path and SHA-256 and the patch list, then the
# hash of that list
hash="$( { tr '\n' '\0' < "$list.new" | xargs -0 sha256sum --; echo "patches: $patch_globs"; } \
    | sha256sum | cut -d' ' -f1)"

if [[ -d "$copy" && -f "$stamp" && "$(cat "$stamp")" == "$hash" ]]; then
    echo "eco_copy: $copy is up to date (content $hash)"
    rm -f "$list.new"
    exit 0
fi

rm -rf "$copy" "$stamp" "$list" "$staging"
mkdir -p "$staging"
tr '\n' '\0' < "$list.new" | tar --create --null --files-from=- --file=- | tar --extract --file=- --directory="$staging"

shopt -s nullglob
# read splits the list without expanding the globs; each expands below
read -r -a globs <<< "$patch_globs"
patches=()
for glob in "${globs[@]}"; do
    matched=($glob)
    if [[ "${#matched[@]}" -eq 0 ]]; then
        echo "eco_copy: no patch $glob"
        rm -rf "$staging" "$list.new"
        exit 1
    fi
    patches+=("${matched[@]}")
done
for patch_file in "${patches[@]}"; do
    echo "eco_copy: applying $patch_file"
    if ! patch --directory="$staging" -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch \
            --reject-file=- --input="$root/$patch_file" > "$staging.patch.log" 2>&1; then
        sed 's/^/    /' "$staging.patch.log"
        echo "eco_copy: $patch_file does not apply; no copy made"
        rm -rf "$staging" "$staging.patch.log" "$list.new"
        exit 1
    fi
    sed 's/^/    /' "$staging.patch.log"
done
rm -f "$staging.patch.log"

python3 eco/design_paths.py --prefix "$copy/" "$staging/design.json"

mv "$staging" "$copy"
mv "$list.new" "$list"
echo "$hash" > "$stamp"
echo "eco_copy: $copy made from $(wc -l < "$list") files and ${#patches[@]} patches (content $hash)"
