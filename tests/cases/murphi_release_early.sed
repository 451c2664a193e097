# Bad input for the channel message model: the release end no longer waits for the channel's fills.
s/^  FIX_RELEASE_WAITS_FOR_FILLS: true;/  FIX_RELEASE_WAITS_FOR_FILLS: false;/
