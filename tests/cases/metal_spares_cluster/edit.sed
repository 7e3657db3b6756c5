/^COMPONENTS /,/^END COMPONENTS/s/^    - spare_10_/    - unused_10_/
