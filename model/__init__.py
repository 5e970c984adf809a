from .tight_model import Config, Encoder, encode
